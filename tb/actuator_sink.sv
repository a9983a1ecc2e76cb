// Actuator sink and pass-through scoreboard

module actuator_sink (
  input  logic         clk,
  input  logic         ref_clk,
  input  logic         smp_rst_n,
  input  logic [127:0] s_ref_tdata,
  input  logic         s_ref_tvalid,
  input  logic         s_ref_tready,
  input  logic [127:0] m_ref_tdata,
  input  logic         m_ref_tvalid,
  output logic         m_ref_tready
);

  logic [127:0] expected_data[$];
  realtime      expected_time[$];
  bit           head_seen = 1'b0;
  bit           clean = 1'b1;
  bit           enabled = 1'b0;

  int           stall_percent = 0;
  bit           stall = 1'b0;
  int unsigned  delivered = 0;
  int unsigned  lost = 0;
  int           errors = 0;

  int           latency_min = 1000;
  int           latency_max = 0;
  int           latency_count = 0;

  realtime      reset_fall_time = -1.0;
  realtime      in_previous_edge = 0.0;
  realtime      out_previous_edge = 0.0;
  realtime      period = 1.017;

  logic [127:0] in_data_sampled;
  logic         in_valid_sampled = 1'b0;
  logic         in_ready_sampled = 1'b0;
  logic [127:0] out_data_sampled;
  logic         out_valid_sampled = 1'b0;
  logic         out_ready_sampled = 1'b0;

  initial m_ref_tready = 1'b0;

  always @(negedge smp_rst_n)
    reset_fall_time = $realtime;

  // Print the first few errors only
  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Start measuring latency again from an empty pass-through
  function automatic void clear_latency();
    latency_min   = 1000;
    latency_max   = 0;
    latency_count = 0;
  endfunction

  always @(negedge ref_clk) begin
    in_data_sampled  = s_ref_tdata;
    in_valid_sampled = s_ref_tvalid;
    in_ready_sampled = s_ref_tready;
  end

  always @(negedge clk) begin
    out_data_sampled  = m_ref_tdata;
    out_valid_sampled = m_ref_tvalid;
    out_ready_sampled = m_ref_tready;
  end

  // Record every accepted input beat, except one taken as the sample reset acts
  always @(posedge ref_clk) begin
    if (enabled && in_valid_sampled && in_ready_sampled) begin
      if ((!smp_rst_n || reset_fall_time > in_previous_edge) && reset_fall_time < $realtime) begin
        lost++;
      end else begin
        expected_data.push_back(in_data_sampled);
        expected_time.push_back($realtime);
      end
    end
    in_previous_edge = $realtime;
  end

  // Compare every output beat and time it
  always @(posedge clk) begin
    int cycles;
    period = $realtime - out_previous_edge;
    if (enabled && out_valid_sampled) begin
      if (expected_data.size() == 0) begin
        fail($sformatf("m_ref beat %h with no beat outstanding", out_data_sampled));
      end else begin
        if (out_data_sampled !== expected_data[0])
          fail($sformatf("m_ref_tdata %h, expected %h", out_data_sampled, expected_data[0]));
        if (!head_seen) begin
          head_seen = 1'b1;
          cycles = int'(($realtime - expected_time[0]) / period) - 1;
          if ($test$plusargs("trace_latency"))
            $display("trace: beat %h accepted %0.3f seen %0.3f latency %0d clean %0d queue %0d", out_data_sampled[127:96], expected_time[0], $realtime, cycles, clean, expected_data.size());
          if (clean) begin
            latency_count++;
            if (cycles < latency_min)
              latency_min = cycles;
            if (cycles > latency_max)
              latency_max = cycles;
            if (cycles != 4)
              fail($sformatf("pass-through took %0d sample cycles instead of 4", cycles));
          end
        end
        if (out_ready_sampled) begin
          void'(expected_data.pop_front());
          void'(expected_time.pop_front());
          head_seen = 1'b0;
          delivered++;
        end
      end
    end

    // Empty the scoreboard when the sample reset acts, since held beats are lost
    if ((!smp_rst_n || reset_fall_time > out_previous_edge) && reset_fall_time < $realtime) begin
      lost += expected_data.size();
      expected_data.delete();
      expected_time.delete();
      head_seen = 1'b0;
    end

    // Time only beats that found the pass-through free of stalls
    if (enabled && !out_ready_sampled)
      clean = 1'b0;
    else if (expected_data.size() == 0)
      clean = 1'b1;
    out_previous_edge = $realtime;

    #0.05;
    m_ref_tready = !stall && ($urandom_range(99) >= stall_percent);
  end

endmodule
