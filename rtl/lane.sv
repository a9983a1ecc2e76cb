// MAC lane
module dpd_lane
  import dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    term_valid,
  input  logic                    term_diag,
  input  logic [63:0]             term_data,

  input  logic                    product_valid,
  input  logic                    product_conj,
  input  logic                    product_own,
  input  logic                    product_first,
  input  logic                    product_last,
  input  logic [63:0]             product_entry,
  input  logic [35:0]             product_p18,
  input  logic [63:0]             product_pf,

  output logic [22:0]             build_re,
  output logic [22:0]             build_im,
  output logic [ACC_W-1:0]        hold_re,
  output logic [ACC_W-1:0]        hold_im,
  output logic [63:0]             hold_pf
);

  localparam int PRODUCT_W = ENTRY_W + P18_W;
  localparam int SUM_W = PRODUCT_W + 1;

  function automatic logic [31:0] widen(input logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  function automatic logic [17:0] narrow(input logic [15:0] value);
    return {{2{value[15]}}, value};
  endfunction

  // Operands: conj(a)*b in the build, a diagonal pair |a|^2, |b|^2, or G'*p in the product
  logic [15:0]             a_i;
  logic [15:0]             a_q;
  logic [15:0]             b_i;
  logic [15:0]             b_q;
  logic [3:0][ENTRY_W-1:0] operand_a;
  logic [3:0][P18_W-1:0]   operand_b;

  assign a_i = term_data[15:0];
  assign a_q = term_data[31:16];
  assign b_i = term_data[47:32];
  assign b_q = term_data[63:48];

  always_comb begin
    if (term_valid) begin
      operand_a[0] = widen(a_i);
      operand_a[1] = widen(a_q);
      operand_a[2] = term_diag ? widen(b_i) : widen(a_i);
      operand_a[3] = term_diag ? widen(b_q) : widen(a_q);
      operand_b[0] = term_diag ? narrow(a_i) : narrow(b_i);
      operand_b[1] = term_diag ? narrow(a_q) : narrow(b_q);
      operand_b[2] = term_diag ? narrow(b_i) : narrow(b_q);
      operand_b[3] = term_diag ? narrow(b_q) : narrow(b_i);
    end else begin
      operand_a[0] = product_entry[31:0];
      operand_a[1] = product_entry[63:32];
      operand_a[2] = product_entry[31:0];
      operand_a[3] = product_entry[63:32];
      operand_b[0] = product_p18[17:0];
      operand_b[1] = product_p18[35:18];
      operand_b[2] = product_p18[35:18];
      operand_b[3] = product_p18[17:0];
    end
  end

  // Operand registers
  logic [3:0][ENTRY_W-1:0] l0_a;
  logic [3:0][P18_W-1:0]   l0_b;
  logic                    l0_valid;
  logic                    l0_build;
  logic                    l0_re_sub;
  logic                    l0_im_sub;
  logic                    l0_first;
  logic                    l0_last;
  logic                    l0_own;

  always_ff @(posedge clk) begin
    if (rst)
      l0_valid <= 1'b0;
    else
      l0_valid <= !term_valid && product_valid;
    l0_a <= operand_a;
    l0_b <= operand_b;
    l0_build <= term_valid;
    l0_re_sub <= !term_valid && !product_conj;
    l0_im_sub <= term_valid ? !term_diag : product_conj;
    l0_first <= product_first;
    l0_last <= product_last;
    l0_own <= product_own;
  end

  // Multiply, low and high halves of the wide operand
  logic [3:0][ENTRY_W/2+P18_W:0]   m1_low;
  logic [3:0][ENTRY_W/2+P18_W-1:0] m1_high;
  logic                            m1_valid;
  logic                            m1_build;
  logic                            m1_re_sub;
  logic                            m1_im_sub;
  logic                            m1_first;
  logic                            m1_last;
  logic                            m1_own;

  for (genvar k = 0; k < 4; k++) begin : g_mult
    always_ff @(posedge clk) begin
      m1_low[k] <= $signed({1'b0, l0_a[k][15:0]}) * $signed(l0_b[k]);
      m1_high[k] <= $signed(l0_a[k][31:16]) * $signed(l0_b[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      m1_valid <= 1'b0;
    else
      m1_valid <= l0_valid;
    m1_build <= l0_build;
    m1_re_sub <= l0_re_sub;
    m1_im_sub <= l0_im_sub;
    m1_first <= l0_first;
    m1_last <= l0_last;
    m1_own <= l0_own;
  end

  // Complex sum, with the build's rounding bias
  logic [3:0][SUM_W-1:0]        full;
  logic [SUM_W-1:0]             bias;
  logic signed [SUM_W-1:0]      sum_re;
  logic signed [SUM_W-1:0]      sum_im;
  logic                         m2_valid;
  logic                         m2_first;
  logic                         m2_last;
  logic                         m2_own;

  for (genvar k = 0; k < 4; k++) begin : g_full
    assign full[k] = (SUM_W'($signed(m1_high[k])) <<< 16) + SUM_W'($signed(m1_low[k]));
  end

  assign bias = m1_build ? SUM_W'(512) : '0;

  always_ff @(posedge clk) begin
    if (rst)
      m2_valid <= 1'b0;
    else
      m2_valid <= m1_valid;
    sum_re <= (m1_re_sub ? full[0] - full[1] : full[0] + full[1]) + bias;
    sum_im <= (m1_im_sub ? full[2] - full[3] : full[2] + full[3]) + bias;
    m2_first <= m1_first;
    m2_last <= m1_last;
    m2_own <= m1_own;
  end

  // rnd(P, 10) for the Gram store
  assign build_re = sum_re[32:10];
  assign build_im = sum_im[32:10];

  // Accumulate the row, hold it and p_i for the drain
  logic [ACC_W-1:0] acc_re;
  logic [ACC_W-1:0] acc_im;
  logic [ACC_W-1:0] next_re;
  logic [ACC_W-1:0] next_im;

  // Select the first column after the adder, so the flag stays off the carry path
  assign next_re = m2_first ? ACC_W'(sum_re) : acc_re + ACC_W'(sum_re);
  assign next_im = m2_first ? ACC_W'(sum_im) : acc_im + ACC_W'(sum_im);

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      acc_re <= next_re;
      acc_im <= next_im;
      if (m2_last) begin
        hold_re <= next_re;
        hold_im <= next_im;
      end
      if (m2_own)
        hold_pf <= product_pf;
    end
  end

endmodule
