// F32 reciprocal
module dpd_f32_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] a,
  output logic        done,
  output logic [31:0] result
);

  logic [23:0] a_mant;
  logic        power_of_two;

  logic [3:0]  step;
  logic        result_sign;
  logic        result_zero;
  logic        result_power;
  logic [7:0]  result_exp;
  logic [26:0] multiple [1:7];
  logic [26:0] remainder;
  logic [22:0] quotient;

  logic [27:0] trial [1:7];
  logic [2:0]  digit;
  logic        fits [1:8];
  logic [23:0] remainder_next;

  assign a_mant = {1'b1, a[22:0]};
  assign power_of_two = (a[22:0] == 23'd0);

  // step counter
  always_ff @(posedge clk) begin
    if (rst)
      step <= 4'd0;
    else if (start)
      step <= 4'd8;
    else if (step != 4'd0)
      step <= step - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= (step == 4'd1);
  end

  // load the operand and its multiples
  always_ff @(posedge clk) begin
    if (start) begin
      result_sign <= a[31];
      result_zero <= (a[30:23] >= (power_of_two ? 8'd254 : 8'd253)) || (a[30:23] == 8'd0);
      result_power <= power_of_two;
      result_exp <= (power_of_two ? 8'd254 : 8'd253) - a[30:23];
      multiple[1] <= {3'd0, a_mant};
      multiple[2] <= {2'd0, a_mant, 1'b0};
      multiple[3] <= {3'd0, a_mant} + {2'd0, a_mant, 1'b0};
      multiple[4] <= {1'd0, a_mant, 2'b0};
      multiple[5] <= {3'd0, a_mant} + {1'd0, a_mant, 2'b0};
      multiple[6] <= {2'd0, a_mant, 1'b0} + {1'd0, a_mant, 2'b0};
      multiple[7] <= {a_mant, 3'b0} - {3'd0, a_mant};
    end
  end

  // one radix-8 digit of floor(2^47 / M) a step, starting from 2^26
  always_comb begin
    fits[8] = 1'b0;
    for (int index = 1; index < 8; index++) begin
      trial[index] = {1'b0, remainder} - {1'b0, multiple[index]};
      fits[index] = !trial[index][27];
    end
  end

  // every trial up to the digit fits, so the digit's trial is the last one that does
  always_comb begin
    digit = 3'd0;
    remainder_next = fits[1] ? 24'd0 : remainder[23:0];
    for (int index = 1; index < 8; index++) begin
      if (fits[index] && !fits[index+1]) begin
        digit = digit | 3'(index);
        remainder_next = remainder_next | trial[index][23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 27'h4000000;
      quotient <= 23'd0;
    end
    else if (step != 4'd0) begin
      remainder <= {remainder_next, 3'b000};
      quotient <= {quotient[19:0], digit};
    end
  end

  // pack
  always_comb begin
    if (result_zero)
      result = 32'd0;
    else if (result_power)
      result = {result_sign, result_exp, 23'd0};
    else
      result = {result_sign, result_exp, quotient[22:0]};
  end

endmodule
