# A register inside one domain fails its setup check after the power-up reset
s/^30120\tdpd_estimator_tb\.dut\.u_routed\.u_capture\.u_store\.ref_wdata\[15\]/30120\tdpd_estimator_tb.dut.u_routed.u_capture.u_store.ref_count[3]/
