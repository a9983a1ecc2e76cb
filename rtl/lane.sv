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
  // A subtracted product a*b is made as a*~b, and a is added back after the multipliers, so
  // that no subtract select reaches the adder tree.
  logic [15:0]             a_i;
  logic [15:0]             a_q;
  logic [15:0]             b_i;
  logic [15:0]             b_q;
  logic [3:0][ENTRY_W-1:0] operand_a;
  logic [3:0][P18_W-1:0]   operand_b;
  logic [1:0]              negate;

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
      operand_b[3] = term_diag ? narrow(b_q) : ~narrow(b_i);
      negate = {!term_diag, 1'b0};
    end else begin
      operand_a[0] = product_entry[31:0];
      operand_a[1] = product_entry[63:32];
      operand_a[2] = product_entry[31:0];
      operand_a[3] = product_entry[63:32];
      operand_b[0] = product_p18[17:0];
      operand_b[1] = product_conj ? product_p18[35:18] : ~product_p18[35:18];
      operand_b[2] = product_p18[35:18];
      operand_b[3] = product_conj ? ~product_p18[17:0] : product_p18[17:0];
      negate = {product_conj, !product_conj};
    end
  end

  // Operand registers
  logic [3:0][ENTRY_W-1:0] l0_a;
  logic [3:0][P18_W-1:0]   l0_b;
  logic                    l0_valid;
  logic [1:0]              l0_negate;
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
    l0_negate <= negate;
    l0_first <= product_first;
    l0_last <= product_last;
    l0_own <= product_own;
  end

  // Multiply, the wide operand in halves and the narrow one at bit 9
  localparam int SPLIT = 9;

  logic [3:0][ENTRY_W/2+SPLIT+1:0] m1_low_low;
  logic [3:0][ENTRY_W/2+SPLIT:0]   m1_low_high;
  logic [3:0][ENTRY_W/2+SPLIT:0]   m1_high_low;
  logic [3:0][ENTRY_W/2+SPLIT-1:0] m1_high_high;
  logic [1:0][SUM_W-1:0]           m1_offset;
  logic                            m1_valid;
  logic                            m1_first;
  logic                            m1_last;
  logic                            m1_own;

  for (genvar k = 0; k < 4; k++) begin : g_mult
    always_ff @(posedge clk) begin
      m1_low_low[k] <= $signed({1'b0, l0_a[k][15:0]}) * $signed({1'b0, l0_b[k][SPLIT-1:0]});
      m1_low_high[k] <= $signed({1'b0, l0_a[k][15:0]}) * $signed(l0_b[k][P18_W-1:SPLIT]);
      m1_high_low[k] <= $signed(l0_a[k][31:16]) * $signed({1'b0, l0_b[k][SPLIT-1:0]});
      m1_high_high[k] <= $signed(l0_a[k][31:16]) * $signed(l0_b[k][P18_W-1:SPLIT]);
    end
  end

  // Add back a for a subtracted product
  for (genvar pair = 0; pair < 2; pair++) begin : g_offset
    always_ff @(posedge clk)
      m1_offset[pair] <= l0_negate[pair] ? SUM_W'($signed(l0_a[2*pair+1])) : '0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      m1_valid <= 1'b0;
    else
      m1_valid <= l0_valid;
    m1_first <= l0_first;
    m1_last <= l0_last;
    m1_own <= l0_own;
  end

  // Complex sum, carry-save first
  logic [1:0][8:0][SUM_W-1:0]   term;
  logic [1:0][SUM_W-1:0]        carry_sum;
  logic [1:0][SUM_W-1:0]        carry_word;
  logic [1:0][SPLIT:0]          low_total;
  logic [1:0][SPLIT:0]          m2_low;
  logic [1:0][SUM_W-1:SPLIT]    m2_sum;
  logic [1:0][SUM_W-1:SPLIT]    m2_carry;
  logic                         m2_valid;
  logic                         m2_first;
  logic                         m2_last;
  logic                         m2_own;
  logic signed [SUM_W-1:0]      sum_re;
  logic signed [SUM_W-1:0]      sum_im;
  logic                         m3_valid;
  logic                         m3_first;
  logic                         m3_last;
  logic                         m3_own;

  // Place the partial products of each pair
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int side = 0; side < 2; side++) begin
        automatic int k = 2 * pair + side;
        term[pair][4*side+0] = SUM_W'($signed(m1_low_low[k]));
        term[pair][4*side+1] = SUM_W'($signed(m1_low_high[k])) << SPLIT;
        term[pair][4*side+2] = SUM_W'($signed(m1_high_low[k])) << 16;
        term[pair][4*side+3] = SUM_W'($signed(m1_high_high[k])) << (16 + SPLIT);
      end
      term[pair][8] = m1_offset[pair];
    end
  end

  // Compress the nine terms to two with full adders
  function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] x, input logic [SUM_W-1:0] y,
                                                 input logic [SUM_W-1:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [5:0][SUM_W-1:0] level1;
      logic [3:0][SUM_W-1:0] level2;
      logic [2:0][SUM_W-1:0] level3;
      logic [1:0][SUM_W-1:0] level4;
      for (int group = 0; group < 3; group++)
        {level1[2*group+1], level1[2*group]} =
          compress(term[pair][3*group], term[pair][3*group+1], term[pair][3*group+2]);
      for (int group = 0; group < 2; group++)
        {level2[2*group+1], level2[2*group]} =
          compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
      {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
      level3[2] = level2[3];
      {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
      carry_sum[pair] = level4[0];
      carry_word[pair] = level4[1];
    end
  end

  // Add the bits below SPLIT here, where only three terms reach them and the tree is shallow
  for (genvar pair = 0; pair < 2; pair++) begin : g_low
    assign low_total[pair] = (SPLIT+1)'(carry_sum[pair][SPLIT-1:0]) + (SPLIT+1)'(carry_word[pair][SPLIT-1:0]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      m2_valid <= 1'b0;
    else
      m2_valid <= m1_valid;
    for (int pair = 0; pair < 2; pair++) begin
      m2_low[pair] <= low_total[pair];
      m2_sum[pair] <= carry_sum[pair][SUM_W-1:SPLIT];
      m2_carry[pair] <= carry_word[pair][SUM_W-1:SPLIT];
    end
    m2_first <= m1_first;
    m2_last <= m1_last;
    m2_own <= m1_own;
  end

  // Add the upper bits with the low carry
  always_ff @(posedge clk) begin
    if (rst)
      m3_valid <= 1'b0;
    else
      m3_valid <= m2_valid;
    sum_re <= {m2_sum[0] + m2_carry[0] + (SUM_W-SPLIT)'(m2_low[0][SPLIT]), m2_low[0][SPLIT-1:0]};
    sum_im <= {m2_sum[1] + m2_carry[1] + (SUM_W-SPLIT)'(m2_low[1][SPLIT]), m2_low[1][SPLIT-1:0]};
    m3_first <= m2_first;
    m3_last <= m2_last;
    m3_own <= m2_own;
  end

  // Exact product of the rounded build terms for the Gram store
  assign build_re = sum_re[22:0];
  assign build_im = sum_im[22:0];

  // Accumulate the row, hold it and p_i for the drain
  logic [ACC_W-1:0] acc_re;
  logic [ACC_W-1:0] acc_im;
  logic [ACC_W-1:0] next_re;
  logic [ACC_W-1:0] next_im;

  // Select the first column after the adder, so the flag stays off the carry path
  assign next_re = m3_first ? ACC_W'(sum_re) : acc_re + ACC_W'(sum_re);
  assign next_im = m3_first ? ACC_W'(sum_im) : acc_im + ACC_W'(sum_im);

  always_ff @(posedge clk) begin
    if (m3_valid) begin
      acc_re <= next_re;
      acc_im <= next_im;
      if (m3_last) begin
        hold_re <= next_re;
        hold_im <= next_im;
      end
      if (m3_own)
        hold_pf <= product_pf;
    end
  end

endmodule
