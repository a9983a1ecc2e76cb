# On-chip variation

# Derate every cell and net by 5 percent
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10 percent, since their views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
