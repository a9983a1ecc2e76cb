// Glitch-free sample clock mux
module dpd_smp_clock_mux (
  input  logic smp_a_clk,
  input  logic smp_b_clk,
  input  logic select,
  output logic enable_a,
  output logic enable_b,
  output logic clk_out
);

  logic select_a;
  logic select_b;
  logic enable_a_seen_b;
  logic enable_b_seen_a;
  logic gated_a;
  logic gated_b;

  // bring the select and the other side's enable into each source domain
  dpd_sync2 u_select_sync_a (
    .clk (smp_a_clk),
    .d   (select),
    .q   (select_a)
  );

  dpd_sync2 u_enable_b_sync (
    .clk (smp_a_clk),
    .d   (enable_b),
    .q   (enable_b_seen_a)
  );

  dpd_sync2 u_select_sync_b (
    .clk (smp_b_clk),
    .d   (select),
    .q   (select_b)
  );

  dpd_sync2 u_enable_a_sync (
    .clk (smp_b_clk),
    .d   (enable_a),
    .q   (enable_a_seen_b)
  );

  // Open a gate only once the other gate is seen closed. These two flops have no reset because they
  // follow the select register, which is reset, within three cycles of each source.
  always_ff @(posedge smp_a_clk) begin
    enable_a <= !select_a && !enable_b_seen_a;
  end

  always_ff @(posedge smp_b_clk) begin
    enable_b <= select_b && !enable_a_seen_b;
  end

  // gate each source and combine
  dpd_clock_gate u_gate_a (
    .clk         (smp_a_clk),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  dpd_clock_gate u_gate_b (
    .clk         (smp_b_clk),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A (gated_a),
    .B (gated_b),
    .Y (clk_out)
  );

endmodule
