// Neighbour sample clock

module neighbour_clock (
  input  logic smp_a_clk,
  input  logic smp_b_clk,
  input  logic select_b,
  output logic clk,
  output logic selected_b
);

  initial selected_b = 1'b0;

  // Move the select only while both sources are low, so the neighbour clock never glitches
  always @(negedge smp_a_clk) begin
    if (!smp_b_clk)
      selected_b <= select_b;
  end

  assign clk = selected_b ? smp_b_clk : smp_a_clk;

endmodule
