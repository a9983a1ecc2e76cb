// Reset synchronizer
module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // clear both stages at once as the pin falls, release through two edges
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage2_n)
  );

  // align assertion and release with an edge
  DFFHQNx1_ASAP7_75t_R u_stage3 (
    .CLK (clk),
    .D   (stage2_n),
    .QN  (rst)
  );

endmodule
