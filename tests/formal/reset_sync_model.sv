// Reset synchronizer model
module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic global_clock;
  logic miss_release;

  logic rst_n_before;
  logic first;
  logic second;
  logic third;

  // free values
  dpd_formal_free u_global_clock (
    .value (global_clock)
  );

  dpd_formal_free u_miss_release (
    .value (miss_release)
  );

  // keep the pin of the previous step
  always_ff @(posedge global_clock) begin
    rst_n_before <= rst_n;
  end

  // Clear both stages while the pin is low. A pin that rose next to the edge may be missed
  // by the first stage, which then releases one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= (rst_n_before && rst_n) || !miss_release;
      second <= first;
    end
  end

  // align assertion and release with an edge
  always_ff @(posedge clk) begin
    third <= second;
  end

  assign rst = !third;

endmodule
