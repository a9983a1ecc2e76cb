// Four-way partial sum
module dpd_sum4 (
  input  logic        clk,
  input  logic        rst,
  input  logic        term_valid,
  input  logic [5:0]  term_index,
  input  logic [31:0] term,
  output logic        sum_valid,
  output logic [31:0] sum
);

  // slots 0 to 3 hold the partial sums, 4 and 5 the pair sums
  localparam logic [2:0] SLOT_FINAL = 3'd6;

  logic [31:0] slot [0:5];

  logic [2:0]  flight_slot [1:3];
  logic        flight_valid [1:3];

  logic        combine_active;
  logic        low_issued;
  logic        high_issued;
  logic        final_issued;

  logic        issue_valid;
  logic [2:0]  issue_slot;
  logic [31:0] issue_a;
  logic [31:0] issue_b;
  logic [31:0] adder_out;

  logic        slot_ready [0:5];
  logic [31:0] slot_value [0:5];

  logic        issue_low;
  logic        issue_high;
  logic        issue_final;

  // a slot is ready once no add in the first two stages targets it
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      slot_ready[index] = !(flight_valid[1] && flight_slot[1] == 3'(index))
                          && !(flight_valid[2] && flight_slot[2] == 3'(index));
      if (flight_valid[3] && flight_slot[3] == 3'(index))
        slot_value[index] = adder_out;
      else
        slot_value[index] = slot[index];
    end
  end

  // combine s0+s1 and s2+s3, then the two pair sums
  assign issue_low = combine_active && !low_issued && slot_ready[0] && slot_ready[1];
  assign issue_high = combine_active && !high_issued && !issue_low && slot_ready[2] && slot_ready[3];
  assign issue_final = combine_active && low_issued && high_issued && !final_issued
                       && slot_ready[4] && slot_ready[5];

  always_comb begin
    issue_valid = 1'b1;
    issue_slot = {1'b0, term_index[1:0]};
    issue_a = (term_index[5:2] == 4'd0) ? 32'd0 : slot_value[{1'b0, term_index[1:0]}];
    issue_b = term;
    if (issue_low) begin
      issue_slot = 3'd4;
      issue_a = slot_value[0];
      issue_b = slot_value[1];
    end
    else if (issue_high) begin
      issue_slot = 3'd5;
      issue_a = slot_value[2];
      issue_b = slot_value[3];
    end
    else if (issue_final) begin
      issue_slot = SLOT_FINAL;
      issue_a = slot_value[4];
      issue_b = slot_value[5];
    end
    else if (!term_valid) begin
      issue_valid = 1'b0;
    end
  end

  dpd_f32_add u_add (
    .clk (clk),
    .a   (issue_a),
    .b   (issue_b),
    .sum (adder_out)
  );

  // track the adds in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid[1] <= 1'b0;
      flight_valid[2] <= 1'b0;
      flight_valid[3] <= 1'b0;
    end
    else begin
      flight_valid[1] <= issue_valid;
      flight_valid[2] <= flight_valid[1];
      flight_valid[3] <= flight_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    flight_slot[1] <= issue_slot;
    flight_slot[2] <= flight_slot[1];
    flight_slot[3] <= flight_slot[2];
  end

  // write back
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (flight_valid[3] && flight_slot[3] == 3'(index))
        slot[index] <= adder_out;
    end
  end

  // combine sequence, started by the last term
  always_ff @(posedge clk) begin
    if (rst) begin
      combine_active <= 1'b0;
      low_issued <= 1'b0;
      high_issued <= 1'b0;
      final_issued <= 1'b0;
    end
    else if (term_valid && term_index == 6'd63) begin
      combine_active <= 1'b1;
      low_issued <= 1'b0;
      high_issued <= 1'b0;
      final_issued <= 1'b0;
    end
    else if (combine_active) begin
      if (issue_low)
        low_issued <= 1'b1;
      if (issue_high)
        high_issued <= 1'b1;
      if (issue_final)
        final_issued <= 1'b1;
      if (flight_valid[3] && flight_slot[3] == SLOT_FINAL)
        combine_active <= 1'b0;
    end
  end

  assign sum_valid = flight_valid[3] && flight_slot[3] == SLOT_FINAL;
  assign sum = adder_out;

endmodule
