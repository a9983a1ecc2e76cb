// F32 add
module dpd_f32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic        a_first;
  logic [31:0] major;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] minor;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  exp_diff;

  logic        align_bypass;
  logic [31:0] align_bypass_value;
  logic        align_sign;
  logic        align_subtract;
  logic [7:0]  align_exp;
  logic [23:0] align_large;
  logic [23:0] align_small;
  logic [7:0]  align_shift;

  logic [26:0] large_ext;
  logic [26:0] small_ext;

  logic        add_bypass;
  logic [31:0] add_bypass_value;
  logic        add_sign;
  logic [7:0]  add_exp;
  logic [27:0] add_total;

  logic [4:0]  lead_zeros;
  // verilator lint_off UNUSEDSIGNAL
  logic [26:0] normalized;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  norm_exp;
  logic [8:0]  carry_exp;

  // order by magnitude, the first operand wins a tie
  assign a_first = (a[30:0] >= b[30:0]);
  assign major = a_first ? a : b;
  assign minor = a_first ? b : a;
  assign exp_diff = major[30:23] - minor[30:23];

  always_ff @(posedge clk) begin
    align_bypass <= (minor[30:23] == 8'd0);
    align_bypass_value <= (a[30:23] == 8'd0) ? b : a;
    align_sign <= major[31];
    align_subtract <= a[31] ^ b[31];
    align_exp <= major[30:23];
    align_large <= {1'b1, major[22:0]};
    align_small <= {1'b1, minor[22:0]};
    align_shift <= exp_diff;
  end

  // align and add with three guard bits, truncating the shifted operand
  assign large_ext = {align_large, 3'b000};
  assign small_ext = (align_shift >= 8'd27) ? 27'd0 : ({align_small, 3'b000} >> align_shift[4:0]);

  always_ff @(posedge clk) begin
    add_bypass <= align_bypass;
    add_bypass_value <= align_bypass_value;
    add_sign <= align_sign;
    add_exp <= align_exp;
    if (align_subtract)
      add_total <= {1'b0, large_ext} - {1'b0, small_ext};
    else
      add_total <= {1'b0, large_ext} + {1'b0, small_ext};
  end

  // count leading zeros below the carry bit
  always_comb begin
    lead_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (add_total[bit_index])
        lead_zeros = 5'(26 - bit_index);
    end
  end

  assign normalized = add_total[26:0] << lead_zeros;
  assign norm_exp = {2'b00, add_exp} - {5'd0, lead_zeros};
  assign carry_exp = {1'b0, add_exp} + 9'd1;

  // normalize and pack
  always_ff @(posedge clk) begin
    if (add_bypass)
      sum <= add_bypass_value;
    else if (add_total == 28'd0)
      sum <= 32'd0;
    else if (add_total[27])
      sum <= carry_exp[8] ? {add_sign, 31'h7fffffff} : {add_sign, carry_exp[7:0], add_total[26:4]};
    else if (norm_exp[9] || norm_exp == 10'd0)
      sum <= 32'd0;
    else
      sum <= {add_sign, norm_exp[7:0], normalized[25:3]};
  end

endmodule
