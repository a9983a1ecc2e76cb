// Basis term arithmetic
module dpd_basis_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [127:0]      sample,
  input  logic [31:0]       observation,
  input  logic [31:0]       gain,
  output logic              done,
  output logic [3:0][31:0]  cubic,
  output logic [3:0][31:0]  quintic,
  output logic [15:0][31:0] crosstalk,
  output logic [35:0]       error
);

  // Step plan, two products per step:
  //   0-3 m2 of each beam, 4-5 g*y, 6-9 t3, 10-11 m4, 12-27 crosstalk, 28-31 t5
  localparam logic [4:0] STEP_GAIN_I = 5'd4;
  localparam logic [4:0] STEP_GAIN_Q = 5'd5;
  localparam logic [4:0] STEP_CUBIC = 5'd6;
  localparam logic [4:0] STEP_FOURTH = 5'd10;
  localparam logic [4:0] STEP_CROSS = 5'd12;
  localparam logic [4:0] STEP_QUINTIC = 5'd28;

  logic [3:0][15:0] beam_i;
  logic [3:0][15:0] beam_q;

  for (genvar beam = 0; beam < 4; beam++) begin : g_beam
    assign beam_i[beam] = sample[32*beam +: 16];
    assign beam_q[beam] = sample[32*beam+16 +: 16];
  end

  logic [3:0][15:0] power;
  logic [3:0][15:0] power_prev;
  logic [3:0][15:0] fourth;
  logic [20:0]      gain_y_i;
  logic [20:0]      gain_y_q;

  // Step counter
  logic       issuing;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      step <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      step <= '0;
    end else if (issuing) begin
      step <= step + 5'd1;
      if (step == 5'd31)
        issuing <= 1'b0;
    end
  end

  // Operand select
  logic [15:0] operand_a0;
  logic [15:0] operand_b0;
  logic [15:0] operand_a1;
  logic [15:0] operand_b1;
  logic [3:0]  offset;
  logic [1:0]  beam;
  logic [1:0]  other;
  logic [15:0] scale;

  always_comb begin
    if (step >= STEP_QUINTIC)
      offset = 4'(step - STEP_QUINTIC);
    else if (step >= STEP_CROSS)
      offset = 4'(step - STEP_CROSS);
    else if (step >= STEP_FOURTH)
      offset = 4'(step - STEP_FOURTH);
    else if (step >= STEP_CUBIC)
      offset = 4'(step - STEP_CUBIC);
    else
      offset = step[3:0];

    beam = step >= STEP_CROSS && step < STEP_QUINTIC ? offset[3:2] : offset[1:0];
    other = beam + offset[1:0] + 2'd1;
    if (offset[1:0] == 2'd3)
      scale = power_prev[beam + 2'd1];
    else
      scale = power[other];

    operand_a0 = beam_i[beam];
    operand_a1 = beam_q[beam];
    operand_b0 = scale;
    operand_b1 = scale;
    if (step < STEP_GAIN_I) begin
      operand_b0 = beam_i[beam];
      operand_b1 = beam_q[beam];
    end else if (step == STEP_GAIN_I) begin
      operand_a0 = gain[15:0];
      operand_a1 = gain[31:16];
      operand_b0 = observation[15:0];
      operand_b1 = observation[31:16];
    end else if (step == STEP_GAIN_Q) begin
      operand_a0 = gain[15:0];
      operand_a1 = gain[31:16];
      operand_b0 = observation[31:16];
      operand_b1 = observation[15:0];
    end else if (step < STEP_FOURTH) begin
      operand_b0 = power[beam];
      operand_b1 = power[beam];
    end else if (step < STEP_CROSS) begin
      operand_a0 = power[{offset[0], 1'b0}];
      operand_a1 = power[{offset[0], 1'b1}];
      operand_b0 = power[{offset[0], 1'b0}];
      operand_b1 = power[{offset[0], 1'b1}];
    end else if (step >= STEP_QUINTIC) begin
      operand_b0 = fourth[beam];
      operand_b1 = fourth[beam];
    end
  end

  // Multiply in two stages: a by each byte of b, then the two parts added
  logic               operand_valid;
  logic [4:0]         operand_step;
  logic signed [15:0] mult_a0;
  logic signed [15:0] mult_b0;
  logic signed [15:0] mult_a1;
  logic signed [15:0] mult_b1;
  logic               part_valid;
  logic [4:0]         part_step;
  logic signed [24:0] part0_low;
  logic signed [23:0] part0_high;
  logic signed [24:0] part1_low;
  logic signed [23:0] part1_high;
  logic               product_valid;
  logic [4:0]         product_step;
  logic signed [31:0] product0;
  logic signed [31:0] product1;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      part_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issuing;
      part_valid <= operand_valid;
      product_valid <= part_valid;
    end
    operand_step <= step;
    mult_a0 <= operand_a0;
    mult_b0 <= operand_b0;
    mult_a1 <= operand_a1;
    mult_b1 <= operand_b1;
    part_step <= operand_step;
    part0_low <= mult_a0 * $signed({1'b0, mult_b0[7:0]});
    part0_high <= mult_a0 * $signed(mult_b0[15:8]);
    part1_low <= mult_a1 * $signed({1'b0, mult_b1[7:0]});
    part1_high <= mult_a1 * $signed(mult_b1[15:8]);
    product_step <= part_step;
    product0 <= (32'(part0_high) <<< 8) + 32'(part0_low);
    product1 <= (32'(part1_high) <<< 8) + 32'(part1_low);
  end

  // Round each product, or their sum or difference
  function automatic logic [15:0] round15(input logic signed [32:0] value);
    return 16'((value + 33'sd16384) >>> 15);
  endfunction

  function automatic logic [20:0] round12(input logic signed [32:0] value);
    return 21'((value + 33'sd2048) >>> 12);
  endfunction

  logic [15:0]        rounded0;
  logic [15:0]        rounded1;
  logic [17:0]        power_round;
  logic [15:0]        power_word;
  logic [32:0]        gain_sum;
  logic [20:0]        gain_word;

  assign rounded0 = round15(33'(product0));
  assign rounded1 = round15(33'(product1));
  assign power_round = 18'((33'(product0) + 33'(product1) + 33'sd16384) >>> 15);
  assign power_word = power_round > 18'd32767 ? 16'd32767 : power_round[15:0];
  assign gain_word = round12(gain_sum);

  // Error from the beam sum and g*y
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [21:0] error_i;
  logic signed [21:0] error_q;

  function automatic logic [17:0] saturate18(input logic signed [21:0] value);
    if (value > 22'sd131071)
      return 18'h1ffff;
    else if (value < -22'sd131072)
      return 18'h20000;
    else
      return value[17:0];
  endfunction

  // The sample holds still while the steps run, so its beam sum is registered early
  always_ff @(posedge clk) begin
    sum_i <= 18'(signed'(beam_i[0])) + 18'(signed'(beam_i[1]))
           + 18'(signed'(beam_i[2])) + 18'(signed'(beam_i[3]));
    sum_q <= 18'(signed'(beam_q[0])) + 18'(signed'(beam_q[1]))
           + 18'(signed'(beam_q[2])) + 18'(signed'(beam_q[3]));
  end
  assign error_i = 22'(sum_i) - 22'(signed'(gain_y_i));
  assign error_q = 22'(sum_q) - 22'(signed'(gain_y_q));

  // Write results
  logic [3:0] write_offset;

  always_comb begin
    if (product_step >= STEP_QUINTIC)
      write_offset = 4'(product_step - STEP_QUINTIC);
    else if (product_step >= STEP_CROSS)
      write_offset = 4'(product_step - STEP_CROSS);
    else if (product_step >= STEP_FOURTH)
      write_offset = 4'(product_step - STEP_FOURTH);
    else if (product_step >= STEP_CUBIC)
      write_offset = 4'(product_step - STEP_CUBIC);
    else
      write_offset = product_step[3:0];
  end

  // Form g*y a cycle after its products, to write it rounded one cycle later
  logic gain_i_ready;
  logic gain_q_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_i_ready <= 1'b0;
      gain_q_ready <= 1'b0;
    end else begin
      gain_i_ready <= product_valid && product_step == STEP_GAIN_I;
      gain_q_ready <= product_valid && product_step == STEP_GAIN_Q;
    end

    if (product_step == STEP_GAIN_I)
      gain_sum <= 33'(product0) - 33'(product1);
    else
      gain_sum <= 33'(product0) + 33'(product1);

    if (gain_i_ready)
      gain_y_i <= gain_word;
    if (gain_q_ready)
      gain_y_q <= gain_word;
  end

  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= product_valid && product_step == 5'd31;

    if (product_valid) begin
      if (product_step < STEP_GAIN_I)
        power[write_offset[1:0]] <= power_word;
      else if (product_step >= STEP_CUBIC && product_step < STEP_FOURTH)
        cubic[write_offset[1:0]] <= {rounded1, rounded0};
      else if (product_step < STEP_CROSS) begin
        fourth[{write_offset[0], 1'b0}] <= rounded0;
        fourth[{write_offset[0], 1'b1}] <= rounded1;
      end else if (product_step < STEP_QUINTIC)
        crosstalk[write_offset[3:0]] <= {rounded1, rounded0};
      else
        quintic[write_offset[1:0]] <= {rounded1, rounded0};

      // last step: error and the power kept for the next sample's crosstalk
      if (product_step == 5'd31) begin
        error <= {saturate18(error_q), saturate18(error_i)};
        power_prev <= power;
      end
    end
  end

endmodule
