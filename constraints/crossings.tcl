# Clock-domain crossings

# The capture FIFO pointers, the held capture words and the reset copies pass between the core and
# the sample root only through Gray-coded two-flop synchronizers or words held stable until a
# synchronized flag, so these paths are bounded by one core period instead of timed to a clock edge.
set_max_delay 851 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {smp_clk smp_a_clk smp_b_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {smp_clk smp_a_clk smp_b_clk}]

# The same crossings in the other direction, into the core's synchronizers.
set_max_delay 851 -ignore_clock_latency -from [get_clocks {smp_clk smp_a_clk smp_b_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {smp_clk smp_a_clk smp_b_clk}] -to [get_clocks core_clk]

# The glitch-free mux hands its select between the two sample sources through two-flop
# synchronizers on each side, so the paths between them are bounded like any other crossing.
set_max_delay 851 -ignore_clock_latency -from [get_clocks smp_a_clk] -to [get_clocks smp_b_clk]
set_false_path -hold -from [get_clocks smp_a_clk] -to [get_clocks smp_b_clk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks smp_b_clk] -to [get_clocks smp_a_clk]
set_false_path -hold -from [get_clocks smp_b_clk] -to [get_clocks smp_a_clk]

# The resets are asynchronous to every clock and enter only through their synchronizers, so they
# are bounded instead of timed against a clock.
set_max_delay 851 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]
