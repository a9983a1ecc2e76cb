// Correlation accumulate
module dpd_correlation (
  input  logic        clk,
  input  logic        rst,
  input  logic        build_start,
  input  logic        term_valid,
  input  logic [5:0]  term_index,
  input  logic [31:0] term_phi,
  input  logic [35:0] term_err,
  input  logic        term_first,
  input  logic        term_last,
  output logic        corr_done,
  output logic        r_rd_en,
  output logic [5:0]  r_rd_addr,
  input  logic [63:0] r_rd_data,
  output logic        r_wr_en,
  output logic [5:0]  r_wr_addr,
  output logic [63:0] r_wr_data
);

  logic signed [15:0] phi_re;
  logic signed [15:0] phi_im;
  logic signed [17:0] err_re;
  logic signed [17:0] err_im;

  logic               mult_valid;
  logic [5:0]         mult_index;
  logic               mult_first;
  logic               mult_last;
  logic signed [33:0] prod_re_re;
  logic signed [33:0] prod_im_im;
  logic signed [33:0] prod_re_im;
  logic signed [33:0] prod_im_re;

  // verilator lint_off UNUSEDSIGNAL
  logic signed [34:0] full_re;
  logic signed [34:0] full_im;
  // verilator lint_on UNUSEDSIGNAL

  logic               round_valid;
  logic [5:0]         round_index;
  logic               round_first;
  logic               round_last;
  logic signed [24:0] round_re;
  logic signed [24:0] round_im;
  logic [63:0]        stored;

  logic signed [32:0] total_re;
  logic signed [32:0] total_im;

  logic               write_last;

  assign phi_re = term_phi[15:0];
  assign phi_im = term_phi[31:16];
  assign err_re = term_err[17:0];
  assign err_im = term_err[35:18];

  // read the stored entry while multiplying
  assign r_rd_en = term_valid;
  assign r_rd_addr = term_index;

  always_ff @(posedge clk) begin
    if (rst)
      mult_valid <= 1'b0;
    else
      mult_valid <= term_valid;
  end

  always_ff @(posedge clk) begin
    mult_index <= term_index;
    mult_first <= term_first;
    mult_last <= term_last;
    prod_re_re <= phi_re * err_re;
    prod_im_im <= phi_im * err_im;
    prod_re_im <= phi_re * err_im;
    prod_im_re <= phi_im * err_re;
  end

  // conj(phi) * e, rounded by 2^10
  assign full_re = 35'(prod_re_re) + 35'(prod_im_im) + 35'sd512;
  assign full_im = 35'(prod_re_im) - 35'(prod_im_re) + 35'sd512;

  always_ff @(posedge clk) begin
    if (rst)
      round_valid <= 1'b0;
    else
      round_valid <= mult_valid;
  end

  always_ff @(posedge clk) begin
    round_index <= mult_index;
    round_first <= mult_first;
    round_last <= mult_last;
    round_re <= full_re[34:10];
    round_im <= full_im[34:10];
    stored <= r_rd_data;
  end

  // the first sample adds to zero
  assign total_re = round_first ? 33'(round_re) : 33'(signed'(stored[31:0])) + 33'(round_re);
  assign total_im = round_first ? 33'(round_im) : 33'(signed'(stored[63:32])) + 33'(round_im);

  always_ff @(posedge clk) begin
    if (rst) begin
      r_wr_en <= 1'b0;
      write_last <= 1'b0;
    end
    else begin
      r_wr_en <= round_valid;
      write_last <= round_valid && round_last;
    end
  end

  // saturate to 32 bits
  always_ff @(posedge clk) begin
    r_wr_addr <= round_index;
    if (total_re[32] != total_re[31])
      r_wr_data[31:0] <= total_re[32] ? 32'h80000000 : 32'h7fffffff;
    else
      r_wr_data[31:0] <= total_re[31:0];
    if (total_im[32] != total_im[31])
      r_wr_data[63:32] <= total_im[32] ? 32'h80000000 : 32'h7fffffff;
    else
      r_wr_data[63:32] <= total_im[31:0];
  end

  // complete from the cycle after the last write until the next build
  always_ff @(posedge clk) begin
    if (rst || build_start)
      corr_done <= 1'b0;
    else if (write_last)
      corr_done <= 1'b1;
  end

endmodule
