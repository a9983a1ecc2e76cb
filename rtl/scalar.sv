// Scalar unit
module dpd_scalar
  import dpd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               build_start,
  input  logic               corr_valid,
  input  logic [5:0]         corr_index,
  input  logic [31:0]        corr_phi,
  input  logic [35:0]        corr_err,
  input  logic               corr_first,
  input  logic               corr_last,
  output logic               corr_done,

  input  logic               cg_start,
  input  logic [5:0]         cg_iterations,
  output logic               cg_done,
  output logic [5:0]         cg_applied,
  output logic               cg_early,
  output logic [31:0]        perf_cg,

  output logic               col_valid,
  output logic [5:0]         col_j,
  output logic [GROUP_W-1:0] col_group,
  output logic [35:0]        col_p18,
  output logic [63:0]        col_pf,

  input  logic               row_valid,
  input  logic [5:0]         row_i,
  input  logic [ACC_W-1:0]   row_acc_re,
  input  logic [ACC_W-1:0]   row_acc_im,
  input  logic [63:0]        row_pf,

  input  logic               x_wr_en,
  input  logic [5:0]         x_wr_addr,
  input  logic [63:0]        x_wr_data,
  input  logic               x_rd_en,
  input  logic [5:0]         x_rd_addr,
  output logic [63:0]        x_rd_data
);

  // array streams enter a register
  logic               corr_valid_in;
  logic [5:0]         corr_index_in;
  logic [31:0]        corr_phi_in;
  logic [35:0]        corr_err_in;
  logic               corr_first_in;
  logic               corr_last_in;
  logic               row_valid_in;
  logic [5:0]         row_i_in;
  logic [ACC_W-1:0]   row_acc_re_in;
  logic [ACC_W-1:0]   row_acc_im_in;
  logic [63:0]        row_pf_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid_in <= 1'b0;
      row_valid_in <= 1'b0;
    end
    else begin
      corr_valid_in <= corr_valid;
      row_valid_in <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    corr_index_in <= corr_index;
    corr_phi_in <= corr_phi;
    corr_err_in <= corr_err;
    corr_first_in <= corr_first;
    corr_last_in <= corr_last;
    row_i_in <= row_i;
    row_acc_re_in <= row_acc_re;
    row_acc_im_in <= row_acc_im;
    row_pf_in <= row_pf;
  end

  // correlation during the build
  logic               corr_rd_en;
  logic [5:0]         corr_rd_addr;
  logic               corr_wr_en;
  logic [5:0]         corr_wr_addr;
  logic [63:0]        corr_wr_data;
  logic               corr_q_rd_en;
  logic [5:0]         corr_q_rd_addr;
  logic               corr_q_wr_en;
  logic [5:0]         corr_q_wr_addr;
  logic [63:0]        corr_q_wr_data;

  // file ports
  logic               r_rd_en;
  logic [5:0]         r_rd_addr;
  logic [63:0]        r_rd_data;
  logic               r_wr_en;
  logic [5:0]         r_wr_addr;
  logic [63:0]        r_wr_data;
  logic               p_rd_en;
  logic [5:0]         p_rd_addr;
  logic [63:0]        p_rd_data;
  logic               p_wr_en;
  logic [5:0]         p_wr_addr;
  logic [63:0]        p_wr_data;
  logic               q_rd_en;
  logic [5:0]         q_rd_addr;
  logic [63:0]        q_rd_data;
  logic               q_wr_en;
  logic [5:0]         q_wr_addr;
  logic [63:0]        q_wr_data;
  logic               x_file_rd_en;
  logic [5:0]         x_file_rd_addr;
  logic               x_file_wr_en;
  logic [5:0]         x_file_wr_addr;
  logic [63:0]        x_file_wr_data;

  // CG side of the r, q and x files
  logic               cg_busy;
  logic               cg_q_rd_en;
  logic [5:0]         cg_q_rd_addr;
  logic               cg_q_wr_en;
  logic [5:0]         cg_q_wr_addr;
  logic [63:0]        cg_q_wr_data;
  logic               cg_r_rd_en;
  logic [5:0]         cg_r_rd_addr;
  logic               cg_r_wr_en;
  logic [5:0]         cg_r_wr_addr;
  logic [63:0]        cg_r_wr_data;
  logic               cg_x_rd_en;
  logic [5:0]         cg_x_rd_addr;
  logic               cg_x_wr_en;
  logic [5:0]         cg_x_wr_addr;
  logic [63:0]        cg_x_wr_data;

  dpd_correlation u_corr (
    .clk         (clk),
    .rst         (rst),
    .build_start (build_start),
    .term_valid  (corr_valid_in),
    .term_index  (corr_index_in),
    .term_phi    (corr_phi_in),
    .term_err    (corr_err_in),
    .term_first  (corr_first_in),
    .term_last   (corr_last_in),
    .corr_done   (corr_done),
    .r_rd_en     (corr_rd_en),
    .r_rd_addr   (corr_rd_addr),
    .r_rd_data   (r_rd_data),
    .r_wr_en     (corr_wr_en),
    .r_wr_addr   (corr_wr_addr),
    .r_wr_data   (corr_wr_data),
    .q_rd_en     (corr_q_rd_en),
    .q_rd_addr   (corr_q_rd_addr),
    .q_rd_data   (q_rd_data),
    .q_wr_en     (corr_q_wr_en),
    .q_wr_addr   (corr_q_wr_addr),
    .q_wr_data   (corr_q_wr_data)
  );

  dpd_cg u_cg (
    .clk           (clk),
    .rst           (rst),
    .cg_start      (cg_start),
    .cg_iterations (cg_iterations),
    .cg_done       (cg_done),
    .cg_applied    (cg_applied),
    .cg_early      (cg_early),
    .perf_cg       (perf_cg),
    .cg_busy       (cg_busy),
    .row_valid     (row_valid_in),
    .row_i         (row_i_in),
    .row_acc_re    (row_acc_re_in),
    .row_acc_im    (row_acc_im_in),
    .row_pf        (row_pf_in),
    .col_valid     (col_valid),
    .col_j         (col_j),
    .col_group     (col_group),
    .col_p18       (col_p18),
    .col_pf        (col_pf),
    .r_rd_en       (cg_r_rd_en),
    .r_rd_addr     (cg_r_rd_addr),
    .r_rd_data     (r_rd_data),
    .r_wr_en       (cg_r_wr_en),
    .r_wr_addr     (cg_r_wr_addr),
    .r_wr_data     (cg_r_wr_data),
    .p_rd_en       (p_rd_en),
    .p_rd_addr     (p_rd_addr),
    .p_rd_data     (p_rd_data),
    .p_wr_en       (p_wr_en),
    .p_wr_addr     (p_wr_addr),
    .p_wr_data     (p_wr_data),
    .q_rd_en       (cg_q_rd_en),
    .q_rd_addr     (cg_q_rd_addr),
    .q_rd_data     (q_rd_data),
    .q_wr_en       (cg_q_wr_en),
    .q_wr_addr     (cg_q_wr_addr),
    .q_wr_data     (cg_q_wr_data),
    .x_rd_en       (cg_x_rd_en),
    .x_rd_addr     (cg_x_rd_addr),
    .x_rd_data     (x_rd_data),
    .x_wr_en       (cg_x_wr_en),
    .x_wr_addr     (cg_x_wr_addr),
    .x_wr_data     (cg_x_wr_data)
  );

  // the build owns r and q while CG is idle, and the sequencer owns x
  assign r_rd_en = cg_busy ? cg_r_rd_en : corr_rd_en;
  assign r_rd_addr = cg_busy ? cg_r_rd_addr : corr_rd_addr;
  assign r_wr_en = cg_busy ? cg_r_wr_en : corr_wr_en;
  assign r_wr_addr = cg_busy ? cg_r_wr_addr : corr_wr_addr;
  assign r_wr_data = cg_busy ? cg_r_wr_data : corr_wr_data;
  assign q_rd_en = cg_busy ? cg_q_rd_en : corr_q_rd_en;
  assign q_rd_addr = cg_busy ? cg_q_rd_addr : corr_q_rd_addr;
  assign q_wr_en = cg_busy ? cg_q_wr_en : corr_q_wr_en;
  assign q_wr_addr = cg_busy ? cg_q_wr_addr : corr_q_wr_addr;
  assign q_wr_data = cg_busy ? cg_q_wr_data : corr_q_wr_data;
  assign x_file_rd_en = cg_busy ? cg_x_rd_en : x_rd_en;
  assign x_file_rd_addr = cg_busy ? cg_x_rd_addr : x_rd_addr;
  assign x_file_wr_en = cg_busy ? cg_x_wr_en : x_wr_en;
  assign x_file_wr_addr = cg_busy ? cg_x_wr_addr : x_wr_addr;
  assign x_file_wr_data = cg_busy ? cg_x_wr_data : x_wr_data;

  // vector files
  dpd_regfile_64x64 u_x_file (
    .clk   (clk),
    .wen   (x_file_wr_en),
    .waddr (x_file_wr_addr),
    .wdata (x_file_wr_data),
    .wmask ({64{1'b1}}),
    .ren   (x_file_rd_en),
    .raddr (x_file_rd_addr),
    .rdata (x_rd_data)
  );

  dpd_regfile_64x64 u_r_file (
    .clk   (clk),
    .wen   (r_wr_en),
    .waddr (r_wr_addr),
    .wdata (r_wr_data),
    .wmask ({64{1'b1}}),
    .ren   (r_rd_en),
    .raddr (r_rd_addr),
    .rdata (r_rd_data)
  );

  dpd_regfile_64x64 u_p_file (
    .clk   (clk),
    .wen   (p_wr_en),
    .waddr (p_wr_addr),
    .wdata (p_wr_data),
    .wmask ({64{1'b1}}),
    .ren   (p_rd_en),
    .raddr (p_rd_addr),
    .rdata (p_rd_data)
  );

  dpd_regfile_64x64 u_q_file (
    .clk   (clk),
    .wen   (q_wr_en),
    .waddr (q_wr_addr),
    .wdata (q_wr_data),
    .wmask ({64{1'b1}}),
    .ren   (q_rd_en),
    .raddr (q_rd_addr),
    .rdata (q_rd_data)
  );

endmodule
