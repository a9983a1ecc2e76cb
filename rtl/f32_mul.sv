// F32 multiply
module dpd_f32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  logic [23:0] a_mant;
  logic [23:0] b_mant;

  logic        mul_zero;
  logic        mul_sign;
  logic [8:0]  mul_exp_sum;
  logic [31:0] mul_low;
  logic [31:0] mul_mid;
  logic [31:0] mul_high;

  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] full;
  // verilator lint_on UNUSEDSIGNAL
  logic        carry_out;
  logic [22:0] fraction;
  logic [10:0] result_exp;

  assign a_mant = {1'b1, a[22:0]};
  assign b_mant = {1'b1, b[22:0]};

  // split the multiplier in three to cut the first stage
  always_ff @(posedge clk) begin
    mul_zero <= (a[30:23] == 8'd0) | (b[30:23] == 8'd0);
    mul_sign <= a[31] ^ b[31];
    mul_exp_sum <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
    mul_low <= a_mant * b_mant[7:0];
    mul_mid <= a_mant * b_mant[15:8];
    mul_high <= a_mant * b_mant[23:16];
  end

  // join the thirds and normalize
  assign full = {16'd0, mul_low} + {8'd0, mul_mid, 8'd0} + {mul_high, 16'd0};
  assign carry_out = full[47];
  assign fraction = carry_out ? full[46:24] : full[45:23];
  assign result_exp = {2'b00, mul_exp_sum} - 11'd127 + {10'd0, carry_out};

  // pack
  always_ff @(posedge clk) begin
    if (mul_zero || result_exp[10] || result_exp == 11'd0)
      product <= 32'd0;
    else if (result_exp >= 11'd256)
      product <= {mul_sign, 31'h7fffffff};
    else
      product <= {mul_sign, result_exp[7:0], fraction};
  end

endmodule
