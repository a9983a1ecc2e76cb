// Switch-over trace monitor

`timescale 1ns/1ps

module switch_monitor (
  input logic         root,
  input logic         smp_a_clk,
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         smp_rst_n,
  input logic [127:0] s_ref_tdata,
  input logic         s_ref_tvalid,
  input logic         s_ref_tready,
  input logic [127:0] m_ref_tdata,
  input logic         m_ref_tvalid,
  input logic         m_ref_tready,
  input logic [31:0]  s_cfg_data,
  input logic         s_cfg_valid,
  input logic         s_cfg_ready,
  input logic [31:0]  m_cfg_data,
  input logic         m_cfg_valid,
  input logic         m_cfg_ready,
  input logic [5:0]   m_coef_addr,
  input logic [63:0]  m_coef_data,
  input logic         m_coef_last,
  input logic         m_coef_valid,
  input logic         m_coef_ready
);

  longint source_rise = -1;
  longint source_fall = -1;
  longint source_high = 0;
  longint source_low = 0;
  bit     offered = 1'b0;
  logic   root_level = 1'bx;

  // Round the time to whole picoseconds
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Sample the ports as they stood before each edge, so that the cell delays and the order of
  // events inside one time step cannot move a transfer to the wrong edge
  clocking at_root @(posedge root);
    default input #1step;
    input s_ref_tdata, s_ref_tvalid, s_ref_tready, m_ref_tdata, m_ref_tvalid, m_ref_tready;
  endclocking

  clocking at_core @(posedge core_clk);
    default input #1step;
    input s_cfg_data, s_cfg_valid, s_cfg_ready, m_cfg_data, m_cfg_valid, m_cfg_ready;
    input m_coef_addr, m_coef_data, m_coef_last, m_coef_valid, m_coef_ready;
  endclocking

  // Trace the sample root. A step to or from an unknown level is no edge, and is traced apart.
  always @(root) begin
    if (root_level === 1'b0 && root === 1'b1)
      $display("switch_over: rise %0d", now_ps());
    else if (root_level === 1'b1 && root === 1'b0)
      $display("switch_over: fall %0d", now_ps());
    else if (root !== root_level)
      $display("switch_over: unknown %0d %b", now_ps(), root);
    root_level = root;
  end

  // Trace the reset pins
  always @(core_rst_n or smp_rst_n)
    $display("switch_over: reset %0d %b %b", now_ps(), core_rst_n, smp_rst_n);

  // Trace the pass-through ports
  always @(at_root) begin
    if (at_root.s_ref_tvalid === 1'b1 && at_root.s_ref_tready === 1'b1)
      $display("switch_over: in %0d %h", now_ps(), at_root.s_ref_tdata);
    if (at_root.m_ref_tready !== 1'b1)
      $display("switch_over: hold %0d", now_ps());
    if (at_root.m_ref_tvalid === 1'b1 && !offered)
      $display("switch_over: offer %0d %h", now_ps(), at_root.m_ref_tdata);
    if (at_root.m_ref_tvalid === 1'b1 && at_root.m_ref_tready === 1'b1)
      $display("switch_over: out %0d %h", now_ps(), at_root.m_ref_tdata);
    offered = at_root.m_ref_tvalid === 1'b1 && at_root.m_ref_tready !== 1'b1;
  end

  // Trace the packets, responses and coefficient writes
  always @(at_core) begin
    if (at_core.s_cfg_valid === 1'b1 && at_core.s_cfg_ready === 1'b1)
      $display("switch_over: cfg_in %0d %h", now_ps(), at_core.s_cfg_data);
    if (at_core.m_cfg_valid === 1'b1 && at_core.m_cfg_ready === 1'b1)
      $display("switch_over: cfg_out %0d %h", now_ps(), at_core.m_cfg_data);
    if (at_core.m_coef_valid === 1'b1 && at_core.m_coef_ready === 1'b1)
      $display("switch_over: coef %0d %0d %h %b", now_ps(), at_core.m_coef_addr, at_core.m_coef_data, at_core.m_coef_last);
  end

  // Keep the narrowest phases of smp_a_clk at its port, as the reference for the root
  always @(posedge smp_a_clk) begin
    if (source_fall >= 0 && (source_low == 0 || now_ps() - source_fall < source_low))
      source_low = now_ps() - source_fall;
    source_rise = now_ps();
  end

  always @(negedge smp_a_clk) begin
    if (source_rise >= 0 && (source_high == 0 || now_ps() - source_rise < source_high))
      source_high = now_ps() - source_rise;
    source_fall = now_ps();
  end

  final
    $display("switch_over: source smp_a_clk %0d %0d", source_high, source_low);

endmodule
