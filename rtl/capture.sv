// Capture unit
module dpd_capture (
  input  logic         clk_smp,
  input  logic         clk_core,
  input  logic         smp_rst,
  input  logic         core_rst_smp,
  input  logic         core_rst,
  input  logic         smp_rst_core,

  input  logic [31:0]  s_obs_tdata,
  input  logic         s_obs_tvalid,
  output logic         s_obs_tready,

  input  logic         smp_hold,
  input  logic         tap_valid,
  input  logic [127:0] tap_data,

  input  logic         cap_start,
  input  logic [10:0]  cap_len,
  input  logic [7:0]   cap_delay,
  output logic         cap_done,
  output logic         cap_abort,
  output logic         cap_overflow,

  input  logic         rd_en,
  input  logic [9:0]   rd_sample,
  input  logic [7:0]   rd_obs_word,
  output logic [127:0] ref_rdata,
  output logic [127:0] obs_rdata,
  output logic [383:0] hist_data
);

  logic         write_rst;
  logic         read_rst;
  logic         start_toggle;
  logic         overflow_toggle;
  logic         front_reset;

  logic         ref_push;
  logic [127:0] ref_push_data;
  logic         ref_full;
  logic         ref_pop;
  logic [127:0] ref_data;
  logic         ref_empty;
  logic         obs_push;
  logic [127:0] obs_push_data;
  logic         obs_full;
  logic         obs_pop;
  logic [127:0] obs_data;
  logic         obs_empty;

  logic [3:0]   ref_ce;
  logic         ref_we;
  logic [7:0]   ref_addr;
  logic [127:0] ref_wdata;
  logic         obs_ce;
  logic         obs_we;
  logic [7:0]   obs_addr;
  logic [127:0] obs_wdata;
  logic [1:0]   rd_bank;
  logic [127:0] bank_rdata [4];

  // Hold both FIFO pointers at 0 while either reset is in effect.
  assign write_rst = smp_rst || core_rst_smp;
  assign read_rst = core_rst || smp_rst_core;

  // sample side
  dpd_capture_front u_front (
    .clk             (clk_smp),
    .smp_rst         (smp_rst),
    .core_rst_smp    (core_rst_smp),
    .smp_hold        (smp_hold),
    .s_obs_tdata     (s_obs_tdata),
    .s_obs_tvalid    (s_obs_tvalid),
    .s_obs_tready    (s_obs_tready),
    .tap_valid       (tap_valid),
    .tap_data        (tap_data),
    .start_toggle    (start_toggle),
    .cap_len         (cap_len),
    .cap_delay       (cap_delay),
    .ref_push        (ref_push),
    .ref_push_data   (ref_push_data),
    .ref_full        (ref_full),
    .obs_push        (obs_push),
    .obs_push_data   (obs_push_data),
    .obs_full        (obs_full),
    .overflow_toggle (overflow_toggle),
    .reset_seen      (front_reset),
    .hist_data       (hist_data)
  );

  // crossings
  dpd_capture_fifo #(
    .WIDTH  (128),
    .ADDR_W (3)
  ) u_ref_fifo (
    .wr_clk   (clk_smp),
    .wr_rst   (write_rst),
    .wr_en    (ref_push),
    .wr_data  (ref_push_data),
    .wr_full  (ref_full),
    .rd_clk   (clk_core),
    .rd_rst   (read_rst),
    .rd_en    (ref_pop),
    .rd_data  (ref_data),
    .rd_empty (ref_empty)
  );

  dpd_capture_fifo #(
    .WIDTH  (128),
    .ADDR_W (2)
  ) u_obs_fifo (
    .wr_clk   (clk_smp),
    .wr_rst   (write_rst),
    .wr_en    (obs_push),
    .wr_data  (obs_push_data),
    .wr_full  (obs_full),
    .rd_clk   (clk_core),
    .rd_rst   (read_rst),
    .rd_en    (obs_pop),
    .rd_data  (obs_data),
    .rd_empty (obs_empty)
  );

  // core side
  dpd_capture_store u_store (
    .clk             (clk_core),
    .core_rst        (core_rst),
    .smp_rst_core    (smp_rst_core),
    .cap_start       (cap_start),
    .cap_len         (cap_len),
    .cap_done        (cap_done),
    .cap_abort       (cap_abort),
    .cap_overflow    (cap_overflow),
    .start_toggle    (start_toggle),
    .overflow_toggle (overflow_toggle),
    .front_reset     (front_reset),
    .ref_empty       (ref_empty),
    .ref_data        (ref_data),
    .ref_pop         (ref_pop),
    .obs_empty       (obs_empty),
    .obs_data        (obs_data),
    .obs_pop         (obs_pop),
    .rd_en           (rd_en),
    .rd_sample       (rd_sample),
    .rd_obs_word     (rd_obs_word),
    .rd_bank         (rd_bank),
    .ref_ce          (ref_ce),
    .ref_we          (ref_we),
    .ref_addr        (ref_addr),
    .ref_wdata       (ref_wdata),
    .obs_ce          (obs_ce),
    .obs_we          (obs_we),
    .obs_addr        (obs_addr),
    .obs_wdata       (obs_wdata)
  );

  // banks
  dpd_sram_256x128 u_ref_bank_0 (
    .clk   (clk_core),
    .ce    (ref_ce[0]),
    .we    (ref_we),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (bank_rdata[0])
  );

  dpd_sram_256x128 u_ref_bank_1 (
    .clk   (clk_core),
    .ce    (ref_ce[1]),
    .we    (ref_we),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (bank_rdata[1])
  );

  dpd_sram_256x128 u_ref_bank_2 (
    .clk   (clk_core),
    .ce    (ref_ce[2]),
    .we    (ref_we),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (bank_rdata[2])
  );

  dpd_sram_256x128 u_ref_bank_3 (
    .clk   (clk_core),
    .ce    (ref_ce[3]),
    .we    (ref_we),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (bank_rdata[3])
  );

  dpd_sram_256x128 u_obs_bank (
    .clk   (clk_core),
    .ce    (obs_ce),
    .we    (obs_we),
    .addr  (obs_addr),
    .wdata (obs_wdata),
    .rdata (obs_rdata)
  );

  assign ref_rdata = bank_rdata[rd_bank];

endmodule
