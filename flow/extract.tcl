# Extraction

set_thread_count $::env(VIEWS_THREADS)

# Read the final layout
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)
write_db $::env(VIEWS_DB)

# Give the cuts the via resistances of the kit's RC settings, in ohms, with V9 as V8. The kit's LEF
# has none, so the extractor would otherwise take every via as a short, and the port paths would
# come out up to 12 ps faster than in the sign-off's own extraction (run 025).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_OUT)
puts "extract: [file tail $::env(VIEWS_DEF)] read into $::env(VIEWS_DB) and extracted into $::env(VIEWS_OUT)"
