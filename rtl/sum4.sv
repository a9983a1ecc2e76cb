// Four-way partial sum
module dpd_sum4 (
  input  logic        clk,
  input  logic        rst,
  input  logic        next_valid,
  input  logic [5:0]  next_index,
  input  logic [31:0] term,
  output logic        sum_valid,
  output logic [31:0] sum
);

  // slots 0 to 3 hold the partial sums, 4 and 5 the pair sums, and 6 marks the final add
  localparam int SLOTS = 7;

  logic [31:0]      slot [0:5];

  logic [SLOTS-1:0] flight [1:3];

  logic             term_valid;
  logic [3:0]       term_hot;
  logic             term_first;
  logic             term_last;

  logic             combine_active;
  logic             low_issued;
  logic             high_issued;
  logic             final_issued;

  logic [SLOTS-1:0] issue_hot;
  logic [31:0]      issue_a;
  logic [31:0]      issue_b;
  logic [31:0]      adder_out;

  logic             slot_ready [0:5];
  logic [31:0]      slot_value [0:5];

  logic             issue_low;
  logic             issue_high;
  logic             issue_final;

  // decode the arriving term a cycle ahead
  always_ff @(posedge clk) begin
    if (rst)
      term_valid <= 1'b0;
    else
      term_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++)
      term_hot[index] <= (next_index[1:0] == 2'(index));
    term_first <= (next_index[5:2] == 4'd0);
    term_last <= (next_index == 6'd63);
  end

  // a slot is ready once no add in the first two stages targets it
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      slot_ready[index] = !flight[1][index] && !flight[2][index];
      slot_value[index] = flight[3][index] ? adder_out : slot[index];
    end
  end

  // combine s0+s1 and s2+s3, then the two pair sums
  assign issue_low = combine_active && !low_issued && slot_ready[0] && slot_ready[1];
  assign issue_high = combine_active && !high_issued && !issue_low && slot_ready[2] && slot_ready[3];
  assign issue_final = combine_active && low_issued && high_issued && !final_issued
                       && slot_ready[4] && slot_ready[5];

  always_comb begin
    issue_hot = '0;
    issue_a = '0;
    issue_b = term;
    if (issue_low) begin
      issue_hot[4] = 1'b1;
      issue_a = slot_value[0];
      issue_b = slot_value[1];
    end
    else if (issue_high) begin
      issue_hot[5] = 1'b1;
      issue_a = slot_value[2];
      issue_b = slot_value[3];
    end
    else if (issue_final) begin
      issue_hot[6] = 1'b1;
      issue_a = slot_value[4];
      issue_b = slot_value[5];
    end
    else begin
      for (int index = 0; index < 4; index++) begin
        issue_hot[index] = term_valid && term_hot[index];
        if (term_hot[index] && !term_first)
          issue_a = issue_a | slot_value[index];
      end
    end
  end

  dpd_f32_add u_add (
    .clk (clk),
    .a   (issue_a),
    .b   (issue_b),
    .sum (adder_out)
  );

  // track the adds in flight, one-hot by target
  always_ff @(posedge clk) begin
    if (rst) begin
      flight[1] <= '0;
      flight[2] <= '0;
      flight[3] <= '0;
    end
    else begin
      flight[1] <= issue_hot;
      flight[2] <= flight[1];
      flight[3] <= flight[2];
    end
  end

  // write back
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (flight[3][index])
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
    else if (term_valid && term_last) begin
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
      if (flight[3][6])
        combine_active <= 1'b0;
    end
  end

  assign sum_valid = flight[3][6];
  assign sum = adder_out;

endmodule
