{
 "top": "dpd_estimator",
 "files": [
  "rtl/dpd_pkg.sv",
  "rtl/array.sv",
  "rtl/basis.sv",
  "rtl/basis_engine.sv",
  "rtl/build_control.sv",
  "rtl/capture.sv",
  "rtl/capture_fifo.sv",
  "rtl/capture_front.sv",
  "rtl/capture_store.sv",
  "rtl/cg.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_reset.sv",
  "rtl/clock_scan_mux.sv",
  "rtl/coef_sender.sv",
  "rtl/correlation.sv",
  "rtl/dpd_estimator.sv",
  "rtl/f32_add.sv",
  "rtl/f32_from_int.sv",
  "rtl/f32_mul.sv",
  "rtl/f32_recip.sv",
  "rtl/f32_to_int.sv",
  "rtl/gram_store.sv",
  "rtl/lane.sv",
  "rtl/packet_decoder.sv",
  "rtl/passthrough.sv",
  "rtl/regfile_64x64.sv",
  "rtl/reset_sync.sv",
  "rtl/response_queue.sv",
  "rtl/row_drain.sv",
  "rtl/scalar.sv",
  "rtl/scan_out.sv",
  "rtl/sequencer.sv",
  "rtl/skid_stage.sv",
  "rtl/smp_clock_mux.sv",
  "rtl/sram_256x128.sv",
  "rtl/sum4.sv",
  "rtl/switch_control.sv",
  "rtl/sync2.sv",
  "rtl/update_control.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.851,
   "target_ns": 0.851
  },
  {
   "port": "smp_a_clk",
   "period_ns": 1.017,
   "target_ns": 1.017
  },
  {
   "port": "smp_b_clk",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "smp_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dpd_estimator_tb",
  "files": [
   "tb/bench_clocks.sv",
   "tb/neighbour_clock.sv",
   "tb/precoder_source.sv",
   "tb/observation_source.sv",
   "tb/actuator_sink.sv",
   "tb/coefficient_sink.sv",
   "tb/config_driver.sv",
   "tb/reset_checker.sv",
   "tb/edge_checker.sv",
   "tb/stream_checker.sv",
   "tb/dpd_estimator_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/update"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mode_b",
   "+test=switch",
   "+test=reset_core",
   "+test=reset_smp",
   "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
   "+test=backpressure",
   "+test=capture_limits",
   "+test=packets",
   "+test=two_updates",
   "+test=orders",
   "+test=capture_faults"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/dpd_model/update.py",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow.mk",
  "sdc": [
   "constraints/dpd_estimator_func_a.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}