// Reset handshake checker

module reset_checker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enabled,
  input  int         domain,
  input  logic [2:0] held_low
);

  bit          forbidden = 1'b0;
  bit          fell = 1'b0;
  int          edges_after_release = 0;
  int unsigned windows = 0;
  int unsigned checked_edges = 0;
  int          errors = 0;
  logic [2:0]  sampled = '0;

  realtime     fall_time = -1.0;
  realtime     rise_time = -1.0;

  always @(negedge rst_n) begin
    fell      = 1'b1;
    fall_time = $realtime;
  end

  always @(posedge rst_n)
    rise_time = $realtime;

  logic        rst_n_half = 1'b1;

  always @(negedge clk) begin
    sampled = held_low;
    rst_n_half = rst_n;
  end

  // A domain is in reset from the first edge after the pin falls to the third edge after it rises
  always @(posedge clk) begin
    if (enabled && forbidden) begin
      checked_edges++;
      if (sampled !== 3'b000) begin
        errors++;
        $display("BENCH ERROR %0.3f ns: handshake outputs %b of domain %0d high while in reset", $realtime, sampled, domain);
      end
    end
    // A pin that moves exactly at this edge counts from the next one. A pin held low is judged by
    // its value half a period earlier, so the order of processes at this edge does not matter.
    if ((fell && fall_time < $realtime) || (!rst_n && !rst_n_half) || (rst_n && rise_time == $realtime && forbidden)) begin
      if (!forbidden)
        windows++;
      forbidden = 1'b1;
      edges_after_release = 0;
      if (fall_time < $realtime)
        fell = 1'b0;
    end else if (forbidden) begin
      edges_after_release++;
      if (edges_after_release == 3)
        forbidden = 1'b0;
    end
  end

endmodule
