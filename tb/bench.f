tb/bench_clocks.sv
tb/neighbour_clock.sv
tb/precoder_source.sv
tb/observation_source.sv
tb/actuator_sink.sv
tb/coefficient_sink.sv
tb/config_driver.sv
tb/reset_checker.sv
tb/edge_checker.sv
tb/stream_checker.sv
tb/dpd_estimator_tb.sv
