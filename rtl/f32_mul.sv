// F32 multiply
module dpd_f32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  logic [31:0] a_hold;
  logic [31:0] b_hold;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [8:0]  exp_sum;
  logic        input_zero;

  logic        mul_sign;
  logic        zero_low;
  logic        zero_high;
  logic        over_low;
  logic        over_high;
  logic [7:0]  pack_exp_low;
  logic [7:0]  pack_exp_high;
  logic [29:0] mul_part [0:3];

  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] full;
  // verilator lint_on UNUSEDSIGNAL
  logic        carry_out;
  logic [22:0] fraction;

  // register the operands so that the caller's select gets its own cycle
  always_ff @(posedge clk) begin
    a_hold <= a;
    b_hold <= b;
  end

  assign a_mant = {1'b1, a_hold[22:0]};
  assign b_mant = {1'b1, b_hold[22:0]};

  // exponent sum, biased twice, for a product below 2 and for one of 2 or more
  assign exp_sum = {1'b0, a_hold[30:23]} + {1'b0, b_hold[30:23]};
  assign input_zero = (a_hold[30:23] == 8'd0) || (b_hold[30:23] == 8'd0);

  // split the multiplier in four and settle the exponent cases ahead of the join
  always_ff @(posedge clk) begin
    mul_sign <= a_hold[31] ^ b_hold[31];
    zero_low <= input_zero || exp_sum <= 9'd127;
    zero_high <= input_zero || exp_sum <= 9'd126;
    over_low <= exp_sum >= 9'd383;
    over_high <= exp_sum >= 9'd382;
    pack_exp_low <= exp_sum[7:0] - 8'd127;
    pack_exp_high <= exp_sum[7:0] - 8'd126;
    for (int part = 0; part < 4; part++)
      mul_part[part] <= a_mant * b_mant[6*part +: 6];
  end

  // join the quarters and normalize
  assign full = {18'd0, mul_part[0]} + {12'd0, mul_part[1], 6'd0} + {6'd0, mul_part[2], 12'd0}
                + {mul_part[3], 18'd0};
  assign carry_out = full[47];
  assign fraction = carry_out ? full[46:24] : full[45:23];

  // pack
  always_ff @(posedge clk) begin
    if (carry_out ? zero_high : zero_low)
      product <= 32'd0;
    else if (carry_out ? over_high : over_low)
      product <= {mul_sign, 31'h7fffffff};
    else
      product <= {mul_sign, carry_out ? pack_exp_high : pack_exp_low, fraction};
  end

endmodule
