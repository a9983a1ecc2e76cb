// Observation source

module observation_source (
  input  logic        clk,
  output logic [31:0] s_obs_tdata,
  output logic        s_obs_tvalid,
  input  logic        s_obs_tready
);

  logic [31:0] beats[$];
  bit          enabled = 1'b0;
  bit          must_accept = 1'b0;
  int unsigned accepted = 0;
  int          errors = 0;
  logic        ready_sampled = 1'b0;

  initial begin
    s_obs_tvalid = 1'b0;
    s_obs_tdata  = '0;
  end

  always @(negedge clk)
    ready_sampled = s_obs_tready;

  // Keep the stream continuous, taking queued beats first
  always @(posedge clk) begin
    if (s_obs_tvalid && ready_sampled)
      accepted++;
    if (must_accept && s_obs_tvalid && !ready_sampled) begin
      errors++;
      $display("BENCH ERROR %0.3f ns: s_obs_tready low while the observation must be taken", $realtime);
    end
    #0.05;
    if (!enabled) begin
      if (!s_obs_tvalid || ready_sampled)
        s_obs_tvalid = 1'b0;
    end else if (!s_obs_tvalid || ready_sampled) begin
      s_obs_tvalid = 1'b1;
      s_obs_tdata  = beats.size() > 0 ? beats.pop_front() : $urandom();
    end
  end

endmodule
