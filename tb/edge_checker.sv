// Clock-edge alignment checker

module edge_checker (
  input  logic         core_clk,
  input  logic         smp_a_clk,
  input  logic         smp_b_clk,
  input  logic         enabled,
  input  logic         select_b,
  input  logic         switching,
  input  logic         s_cfg_ready,
  input  logic         m_cfg_valid,
  input  logic         m_coef_valid,
  input  logic         s_ref_tready,
  input  logic         s_obs_tready,
  input  logic         m_ref_tvalid,
  input  logic [127:0] m_ref_tdata
);

  realtime core_edge = -1.0;
  realtime a_edge = -1.0;
  realtime b_edge = -1.0;
  realtime last_sample_change = -1.0;
  realtime narrowest = 1000.0;
  int unsigned core_changes = 0;
  int unsigned sample_changes = 0;
  int          errors = 0;

  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge smp_a_clk) a_edge = $realtime;
  always @(posedge smp_b_clk) b_edge = $realtime;

  // Check once the time step has settled, so the clock edge is already recorded
  task automatic check_core(input realtime changed, input string name);
    #0.001;
    core_changes++;
    if (core_edge != changed) begin
      errors++;
      $display("BENCH ERROR %0.3f ns: %s changed between core_clk edges", changed, name);
    end
  endtask

  task automatic check_sample(input realtime changed, input string name);
    bit on_a;
    bit on_b;
    #0.001;
    sample_changes++;
    on_a = a_edge == changed;
    on_b = b_edge == changed;
    if (switching ? !(on_a || on_b) : (select_b ? !on_b : !on_a)) begin
      errors++;
      $display("BENCH ERROR %0.3f ns: %s changed off the edges of %s", changed, name, select_b ? "smp_b_clk" : "smp_a_clk");
    end
    if (changed != last_sample_change) begin
      if (last_sample_change >= 0.0 && changed - last_sample_change < narrowest)
        narrowest = changed - last_sample_change;
      last_sample_change = changed;
    end
  endtask

  always @(s_cfg_ready)  if (enabled) fork check_core($realtime, "s_cfg_ready"); join_none
  always @(m_cfg_valid)  if (enabled) fork check_core($realtime, "m_cfg_valid"); join_none
  always @(m_coef_valid) if (enabled) fork check_core($realtime, "m_coef_valid"); join_none
  always @(s_ref_tready) if (enabled) fork check_sample($realtime, "s_ref_tready"); join_none
  always @(s_obs_tready) if (enabled) fork check_sample($realtime, "s_obs_tready"); join_none
  always @(m_ref_tvalid) if (enabled) fork check_sample($realtime, "m_ref_tvalid"); join_none
  always @(m_ref_tdata)  if (enabled) fork check_sample($realtime, "m_ref_tdata"); join_none

endmodule
