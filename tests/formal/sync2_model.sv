// Two-flop synchronizer model
module dpd_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic take_old;
  logic d_before;
  logic settling;
  logic stage1;
  logic stage2;
  logic took_old;
  logic took_new;

  // free choice at each edge
  dpd_formal_free u_take_old (
    .value (take_old)
  );

  // An input that changed since the previous edge may still be settling, so the first stage
  // takes either the value of that edge or the new one, bit by bit.
  assign settling = d_before != d;

  always_ff @(posedge clk) begin
    d_before <= d;
    stage1 <= take_old ? d_before : d;
    stage2 <= stage1;
  end

  // report which side of a settling change was taken
  always_ff @(posedge clk) begin
    took_old <= settling && take_old;
    took_new <= settling && !take_old;
  end

  assign q = stage2;

endmodule
