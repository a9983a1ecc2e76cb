// Cabimas-DPD estimator
module dpd_estimator
  import dpd_pkg::*;
(
  input  logic [127:0] s_ref_tdata,
  input  logic         s_ref_tvalid,
  output logic         s_ref_tready,

  input  logic [31:0]  s_obs_tdata,
  input  logic         s_obs_tvalid,
  output logic         s_obs_tready,

  output logic [127:0] m_ref_tdata,
  output logic         m_ref_tvalid,
  input  logic         m_ref_tready,

  output logic [5:0]   m_coef_addr,
  output logic [63:0]  m_coef_data,
  output logic         m_coef_last,
  output logic         m_coef_valid,
  input  logic         m_coef_ready,

  input  logic [31:0]  s_cfg_data,
  input  logic         s_cfg_valid,
  output logic         s_cfg_ready,

  output logic [31:0]  m_cfg_data,
  output logic         m_cfg_valid,
  input  logic         m_cfg_ready,

  input  logic         core_clk,
  input  logic         smp_a_clk,
  input  logic         smp_b_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         smp_rst_n,

  input  logic         test_mode,
  input  logic         scan_en,
  // scan stitching connects the chain heads
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic clk_core;
  logic clk_smp;
  logic core_rst;
  logic smp_rst;
  logic core_rst_smp;
  logic smp_rst_core;

  // clock switch
  logic sel_write;
  logic sel_target;
  logic sel_current;
  logic gate_a_on;
  logic gate_b_on;
  logic hold;
  logic smp_hold;
  logic drained;

  // capture
  logic         tap_valid;
  logic [127:0] tap_data;
  logic         cap_start;
  logic [10:0]  cap_len;
  logic [7:0]   cap_delay;
  logic         cap_done;
  logic         cap_abort;
  logic         cap_overflow;
  logic         rd_en;
  logic [9:0]   rd_sample;
  logic [7:0]   rd_obs_word;
  logic [127:0] ref_rdata;
  logic [127:0] obs_rdata;
  logic [383:0] hist_data;

  // build
  logic         build_start;
  logic [10:0]  build_len;
  logic [31:0]  build_gain;
  logic         build_done;
  logic [31:0]  perf_gram;
  logic         corr_valid;
  logic [5:0]   corr_index;
  logic [31:0]  corr_phi;
  logic [35:0]  corr_err;
  logic         corr_first;
  logic         corr_last;
  logic         corr_done;

  // solve
  logic                          cg_start;
  logic [5:0]                    cg_iterations;
  logic                          cg_done;
  logic [5:0]                    cg_applied;
  logic                          cg_early;
  logic [31:0]                   perf_cg;
  logic                          col_valid;
  logic [5:0]                    col_j;
  logic [GROUP_W-1:0]            col_group;
  logic [35:0]                   col_p18;
  logic [63:0]                   col_pf;
  logic                          row_valid;
  logic [5:0]                    row_i;
  logic [ACC_W-1:0]              row_acc_re;
  logic [ACC_W-1:0]              row_acc_im;
  logic [63:0]                   row_pf;

  // x file port
  logic        x_wr_en;
  logic [5:0]  x_wr_addr;
  logic [63:0] x_wr_data;
  logic        x_rd_en;
  logic [5:0]  x_rd_addr;
  logic [63:0] x_rd_data;

  dpd_clock_reset u_clk (
    .core_clk     (core_clk),
    .smp_a_clk    (smp_a_clk),
    .smp_b_clk    (smp_b_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .smp_rst_n    (smp_rst_n),
    .sel_write    (sel_write),
    .sel_target   (sel_target),
    .sel_current  (sel_current),
    .gate_a_on    (gate_a_on),
    .gate_b_on    (gate_b_on),
    .clk_core     (clk_core),
    .clk_smp      (clk_smp),
    .core_rst     (core_rst),
    .smp_rst      (smp_rst),
    .core_rst_smp (core_rst_smp),
    .smp_rst_core (smp_rst_core)
  );

  dpd_passthrough u_pass (
    .clk          (clk_smp),
    .smp_rst      (smp_rst),
    .core_rst_smp (core_rst_smp),
    .s_ref_tdata  (s_ref_tdata),
    .s_ref_tvalid (s_ref_tvalid),
    .s_ref_tready (s_ref_tready),
    .m_ref_tdata  (m_ref_tdata),
    .m_ref_tvalid (m_ref_tvalid),
    .m_ref_tready (m_ref_tready),
    .hold         (hold),
    .smp_hold     (smp_hold),
    .drained      (drained),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data)
  );

  dpd_capture u_capture (
    .clk_smp      (clk_smp),
    .clk_core     (clk_core),
    .smp_rst      (smp_rst),
    .core_rst_smp (core_rst_smp),
    .core_rst     (core_rst),
    .smp_rst_core (smp_rst_core),
    .s_obs_tdata  (s_obs_tdata),
    .s_obs_tvalid (s_obs_tvalid),
    .s_obs_tready (s_obs_tready),
    .smp_hold     (smp_hold),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .cap_start    (cap_start),
    .cap_len      (cap_len),
    .cap_delay    (cap_delay),
    .cap_done     (cap_done),
    .cap_abort    (cap_abort),
    .cap_overflow (cap_overflow),
    .rd_en        (rd_en),
    .rd_sample    (rd_sample),
    .rd_obs_word  (rd_obs_word),
    .ref_rdata    (ref_rdata),
    .obs_rdata    (obs_rdata),
    .hist_data    (hist_data)
  );

  dpd_sequencer u_seq (
    .clk           (clk_core),
    .rst           (core_rst),
    .smp_rst       (smp_rst_core),
    .s_cfg_data    (s_cfg_data),
    .s_cfg_valid   (s_cfg_valid),
    .s_cfg_ready   (s_cfg_ready),
    .m_cfg_data    (m_cfg_data),
    .m_cfg_valid   (m_cfg_valid),
    .m_cfg_ready   (m_cfg_ready),
    .m_coef_addr   (m_coef_addr),
    .m_coef_data   (m_coef_data),
    .m_coef_last   (m_coef_last),
    .m_coef_valid  (m_coef_valid),
    .m_coef_ready  (m_coef_ready),
    .cap_start     (cap_start),
    .cap_len       (cap_len),
    .cap_delay     (cap_delay),
    .cap_done      (cap_done),
    .cap_abort     (cap_abort),
    .cap_overflow  (cap_overflow),
    .build_start   (build_start),
    .build_len     (build_len),
    .build_gain    (build_gain),
    .build_done    (build_done),
    .perf_gram     (perf_gram),
    .cg_start      (cg_start),
    .cg_iterations (cg_iterations),
    .cg_done       (cg_done),
    .cg_applied    (cg_applied),
    .cg_early      (cg_early),
    .perf_cg       (perf_cg),
    .corr_done     (corr_done),
    .x_wr_en       (x_wr_en),
    .x_wr_addr     (x_wr_addr),
    .x_wr_data     (x_wr_data),
    .x_rd_en       (x_rd_en),
    .x_rd_addr     (x_rd_addr),
    .x_rd_data     (x_rd_data),
    .sel_write     (sel_write),
    .sel_target    (sel_target),
    .gate_a_on     (gate_a_on),
    .gate_b_on     (gate_b_on),
    .sel_current   (sel_current),
    .hold          (hold),
    .drained       (drained)
  );

  dpd_array u_array (
    .clk         (clk_core),
    .rst         (core_rst),
    .build_start (build_start),
    .build_len   (build_len),
    .build_gain  (build_gain),
    .build_done  (build_done),
    .perf_gram   (perf_gram),
    .rd_en       (rd_en),
    .rd_sample   (rd_sample),
    .rd_obs_word (rd_obs_word),
    .ref_rdata   (ref_rdata),
    .obs_rdata   (obs_rdata),
    .hist_data   (hist_data),
    .corr_valid  (corr_valid),
    .corr_index  (corr_index),
    .corr_phi    (corr_phi),
    .corr_err    (corr_err),
    .corr_first  (corr_first),
    .corr_last   (corr_last),
    .col_valid   (col_valid),
    .col_j       (col_j),
    .col_group   (col_group),
    .col_p18     (col_p18),
    .col_pf      (col_pf),
    .row_valid   (row_valid),
    .row_i       (row_i),
    .row_acc_re  (row_acc_re),
    .row_acc_im  (row_acc_im),
    .row_pf      (row_pf)
  );

  dpd_scalar u_scalar (
    .clk           (clk_core),
    .rst           (core_rst),
    .build_start   (build_start),
    .corr_valid    (corr_valid),
    .corr_index    (corr_index),
    .corr_phi      (corr_phi),
    .corr_err      (corr_err),
    .corr_first    (corr_first),
    .corr_last     (corr_last),
    .corr_done     (corr_done),
    .cg_start      (cg_start),
    .cg_iterations (cg_iterations),
    .cg_done       (cg_done),
    .cg_applied    (cg_applied),
    .cg_early      (cg_early),
    .perf_cg       (perf_cg),
    .col_valid     (col_valid),
    .col_j         (col_j),
    .col_group     (col_group),
    .col_p18       (col_p18),
    .col_pf        (col_pf),
    .row_valid     (row_valid),
    .row_i         (row_i),
    .row_acc_re    (row_acc_re),
    .row_acc_im    (row_acc_im),
    .row_pf        (row_pf),
    .x_wr_en       (x_wr_en),
    .x_wr_addr     (x_wr_addr),
    .x_wr_data     (x_wr_data),
    .x_rd_en       (x_rd_en),
    .x_rd_addr     (x_rd_addr),
    .x_rd_data     (x_rd_data)
  );

  // scan outputs, constant 0 in functional use
  dpd_scan_out u_scan_out (
    .scan_en    (scan_en),
    .chain_tail (16'd0),
    .scan_out   (scan_out)
  );

endmodule
