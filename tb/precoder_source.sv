// Precoder source

module precoder_source (
  input  logic         clk,
  output logic [127:0] s_ref_tdata,
  output logic         s_ref_tvalid,
  input  logic         s_ref_tready
);

  logic [127:0] beats[$];
  bit           filler = 1'b0;
  bit           hold   = 1'b0;
  int           gap_percent = 0;
  int unsigned  sequence_number = 0;
  int unsigned  accepted = 0;
  int unsigned  stalls = 0;
  int           errors = 0;
  realtime      last_accept_time = 0.0;
  logic         ready_sampled = 1'b0;

  initial begin
    s_ref_tvalid = 1'b0;
    s_ref_tdata  = '0;
  end

  function automatic logic [127:0] filler_beat(input int unsigned number);
    return {number, $urandom(), $urandom(), $urandom()};
  endfunction

  // Sample the ready in the middle of the cycle, away from the edge
  always @(negedge clk)
    ready_sampled = s_ref_tready;

  always @(posedge clk) begin
    if (s_ref_tvalid && ready_sampled) begin
      accepted++;
      last_accept_time = $realtime;
    end
    if (s_ref_tvalid && !ready_sampled)
      stalls++;
    #0.05;
    if (s_ref_tvalid && ready_sampled)
      s_ref_tvalid = 1'b0;

    // Present queued beats back to back, else filler with gaps
    if (!s_ref_tvalid && !hold) begin
      if (beats.size() > 0) begin
        s_ref_tdata  = beats.pop_front();
        s_ref_tvalid = 1'b1;
      end else if (filler && $urandom_range(99) >= gap_percent) begin
        s_ref_tdata  = filler_beat(sequence_number);
        s_ref_tvalid = 1'b1;
        sequence_number++;
      end
    end
  end

endmodule
