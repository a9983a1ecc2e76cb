// Clocks and resets
module dpd_clock_reset (
  input  logic core_clk,
  input  logic smp_a_clk,
  input  logic smp_b_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic smp_rst_n,

  input  logic sel_write,
  input  logic sel_target,
  output logic sel_current,
  output logic gate_a_on,
  output logic gate_b_on,

  output logic clk_core,
  output logic clk_smp,
  output logic core_rst,
  output logic smp_rst,
  output logic core_rst_smp,
  output logic smp_rst_core
);

  logic smp_root;
  logic enable_a;
  logic enable_b;

  // core root
  dpd_clock_scan_mux u_core_scan_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  // sample root
  dpd_smp_clock_mux u_smp_mux (
    .smp_a_clk (smp_a_clk),
    .smp_b_clk (smp_b_clk),
    .select    (sel_current),
    .enable_a  (enable_a),
    .enable_b  (enable_b),
    .clk_out   (smp_root)
  );

  dpd_clock_scan_mux u_smp_scan_mux (
    .clk       (smp_root),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_smp)
  );

  // each reset into both domains
  dpd_reset_sync u_core_rst_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  dpd_reset_sync u_smp_rst_core (
    .clk   (clk_core),
    .rst_n (smp_rst_n),
    .rst   (smp_rst_core)
  );

  dpd_reset_sync u_smp_rst_smp (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .rst   (smp_rst)
  );

  dpd_reset_sync u_core_rst_smp (
    .clk   (clk_smp),
    .rst_n (core_rst_n),
    .rst   (core_rst_smp)
  );

  // Reset the select only when both resets are in effect, so that a reset of one domain alone
  // never moves the sample clock.
  always_ff @(posedge clk_core) begin
    if (core_rst && smp_rst_core) begin
      sel_current <= 1'b0;
    end else if (sel_write) begin
      sel_current <= sel_target;
    end
  end

  // report the gate enables to the core
  dpd_sync2 u_gate_a_sync (
    .clk (clk_core),
    .d   (enable_a),
    .q   (gate_a_on)
  );

  dpd_sync2 u_gate_b_sync (
    .clk (clk_core),
    .d   (enable_b),
    .q   (gate_b_on)
  );

endmodule
