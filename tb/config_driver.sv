// Configuration driver and response monitor

module config_driver (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] s_cfg_data,
  output logic        s_cfg_valid,
  input  logic        s_cfg_ready,
  input  logic [31:0] m_cfg_data,
  input  logic        m_cfg_valid,
  output logic        m_cfg_ready
);

  localparam logic [3:0] WRITE  = 4'h1;
  localparam logic [3:0] READ   = 4'h2;
  localparam logic [3:0] START  = 4'h3;
  localparam logic [3:0] LOAD   = 4'h4;
  localparam logic [3:0] SWITCH = 4'h5;
  localparam logic [3:0] RESUME = 4'h6;

  logic [31:0] words[$];
  logic [31:0] payload[$];
  logic [31:0] responses[$];
  longint      response_cycles[$];
  int unsigned response_taken[$];
  logic [31:0] read_data[$];
  logic [31:0] events[$];
  longint      event_cycles[$];

  bit          enabled = 1'b0;
  bit          expect_data = 1'b0;
  int          stall_percent = 0;
  bit          stall = 1'b0;
  longint      cycle = 0;
  longint      last_taken_cycle = 0;
  longint      last_response_cycle = 0;
  int unsigned taken = 0;
  int          errors = 0;
  int          timeout_cycles = 200000;
  realtime     reset_fall_time = -1.0;
  realtime     previous_edge = 0.0;

  logic        ready_sampled = 1'b0;
  logic [31:0] out_data_sampled;
  logic        out_valid_sampled = 1'b0;
  logic        out_ready_sampled = 1'b0;
  bit          waiting_before = 1'b0;

  initial begin
    s_cfg_data  = '0;
    s_cfg_valid = 1'b0;
    m_cfg_ready = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  always @(negedge core_rst_n)
    reset_fall_time = $realtime;

  always @(negedge core_clk) begin
    ready_sampled     = s_cfg_ready;
    out_data_sampled  = m_cfg_data;
    out_valid_sampled = m_cfg_valid;
    out_ready_sampled = m_cfg_ready;
  end

  // Cycles at which words are taken, kept only on request
  bit          log_takes = 1'b0;
  longint      take_log[$];

  // Send queued words back to back
  always @(posedge core_clk) begin
    cycle++;
    if (s_cfg_valid && ready_sampled) begin
      taken++;
      last_taken_cycle = cycle;
      if (log_takes)
        take_log.push_back(cycle);
    end
    #0.05;
    if (s_cfg_valid && ready_sampled)
      s_cfg_valid = 1'b0;
    if (!s_cfg_valid && words.size() > 0) begin
      s_cfg_data  = words.pop_front();
      s_cfg_valid = 1'b1;
    end
  end

  // Sort the words on m_cfg into responses, read data and events
  always @(posedge core_clk) begin
    logic [31:0] word;
    if (enabled && out_valid_sampled && out_ready_sampled) begin
      word = out_data_sampled;
      if (expect_data) begin
        read_data.push_back(word);
        expect_data = 1'b0;
      end else if (word[31:28] == 4'h8) begin
        responses.push_back(word);
        response_cycles.push_back(cycle);
        response_taken.push_back(taken);
        if (word[27:24] == READ && word[23:20] == 4'd0)
          expect_data = 1'b1;
      end else if (word[31:28] == 4'h9) begin
        if (word[23:20] != 4'd0 || word[27:24] == 4'd0 || word[27:24] > 4'd4)
          fail($sformatf("malformed event word %h", word));
        events.push_back(word);
        event_cycles.push_back(cycle);
        $display("bench: %0.3f ns event %0d arg %0h", $realtime, word[27:24], word[19:0]);
      end else begin
        fail($sformatf("unexpected word %h on m_cfg_data", word));
      end
    end

    // Hold the packet input while a word waits for m_cfg_ready
    if (enabled && out_valid_sampled && !out_ready_sampled) begin
      if (waiting_before && ready_sampled)
        fail("s_cfg_ready high while a word waits for m_cfg_ready");
      waiting_before = 1'b1;
    end else begin
      waiting_before = 1'b0;
    end

    // Drop a pending read word that a core reset cuts off
    if ((!core_rst_n || reset_fall_time > previous_edge) && reset_fall_time < $realtime)
      expect_data = 1'b0;
    previous_edge = $realtime;

    #0.05;
    m_cfg_ready = !stall && ($urandom_range(99) >= stall_percent);
  end

  // Packets wait here for the one process that sends them and takes their responses. A request
  // holds one packet, or several sent back to back.
  logic [31:0] request_headers[$];
  int          request_lengths[$];
  logic [31:0] request_words[$];
  int          request_packets[$];
  int unsigned requests = 0;
  int unsigned completed = 0;
  logic [3:0]  result_status[int unsigned];
  logic [31:0] result_data[int unsigned];
  longint      result_cycle[int unsigned];

  // Send one packet, with the words in payload, and take its response
  task automatic transact(input logic [31:0] header, output logic [3:0] status, output logic [31:0] data);
    int unsigned ticket;
    ticket = requests;
    requests++;
    request_headers.push_back(header);
    request_lengths.push_back(payload.size());
    foreach (payload[i])
      request_words.push_back(payload[i]);
    payload.delete();
    request_packets.push_back(1);
    while (completed <= ticket)
      @(posedge core_clk);
    #0.2;
    status = result_status[ticket];
    data   = result_data[ticket];
    last_response_cycle = result_cycle[ticket];
  endtask

  // Send packets without payload back to back, then take their responses in order
  task automatic transact_burst(input logic [31:0] headers[$], output logic [3:0] statuses[$],
                                output logic [31:0] data[$], output longint cycles[$]);
    int unsigned ticket;
    ticket = requests;
    requests += headers.size();
    foreach (headers[i]) begin
      request_headers.push_back(headers[i]);
      request_lengths.push_back(0);
    end
    request_packets.push_back(headers.size());
    while (completed < ticket + headers.size())
      @(posedge core_clk);
    #0.2;
    statuses.delete();
    data.delete();
    cycles.delete();
    for (int i = 0; i < headers.size(); i++) begin
      statuses.push_back(result_status[ticket + i]);
      data.push_back(result_data[ticket + i]);
      cycles.push_back(result_cycle[ticket + i]);
    end
    last_response_cycle = cycles[$];
  endtask

  initial begin
    logic [31:0] header;
    logic [31:0] response;
    logic [3:0]  status;
    logic [31:0] data;
    int unsigned expected_taken;
    int unsigned taken_then;
    int          length;
    int          count;
    int          packets;
    logic [31:0] headers[$];
    int unsigned last_words[$];
    forever begin
      while (request_packets.size() == 0)
        @(posedge core_clk);
      #0.1;
      packets = request_packets.pop_front();
      if (responses.size() != 0) begin
        fail($sformatf("%0d responses without a packet, first %h", responses.size(), responses[0]));
        responses.delete();
        response_cycles.delete();
        response_taken.delete();
      end
      expected_taken = taken + words.size() + (s_cfg_valid ? 1 : 0);
      headers.delete();
      last_words.delete();
      repeat (packets) begin
        header = request_headers.pop_front();
        length = request_lengths.pop_front();
        words.push_back(header);
        repeat (length)
          words.push_back(request_words.pop_front());
        expected_taken += 1 + length;
        headers.push_back(header);
        last_words.push_back(expected_taken);
      end

      // Packets sent back to back may be taken before the responses to earlier ones
      foreach (headers[packet]) begin
        header = headers[packet];
        status = 4'hF;
        data   = '0;
        count = 0;
        while (responses.size() == 0 && count <= timeout_cycles) begin
          @(posedge core_clk);
          count++;
        end
        #0.1;
        if (responses.size() == 0) begin
          fail($sformatf("no response to packet %h", header));
        end else begin
          response = responses.pop_front();
          result_cycle[completed] = response_cycles.pop_front();
          taken_then = response_taken.pop_front();
          if (packets == 1 ? taken_then != last_words[packet] : taken_then < last_words[packet])
            fail($sformatf("response %h came before the last word of packet %h was taken", response, header));
          if (response[27:24] != header[31:28] || response[19:0] != header[19:0])
            fail($sformatf("response %h does not match packet %h", response, header));
          status = response[23:20];

          // Take the data word of a read
          if (header[31:28] == READ && status == 4'd0) begin
            count = 0;
            while (read_data.size() == 0 && count <= 1000) begin
              @(posedge core_clk);
              count++;
            end
            #0.1;
            if (read_data.size() == 0)
              fail("no data word after a read response");
            else
              data = read_data.pop_front();
          end
        end
        result_status[completed] = status;
        result_data[completed]   = data;
        completed++;
      end
    end
  end

  task automatic expect_transact(input logic [31:0] header, input logic [3:0] expected, output logic [31:0] data);
    logic [3:0] status;
    transact(header, status, data);
    if (status != expected)
      fail($sformatf("packet %h answered status %0d, expected %0d", header, status, expected));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value, input logic [3:0] expected);
    logic [31:0] data;
    payload.push_back(value);
    expect_transact({WRITE, 8'd1, 12'd0, address}, expected, data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    expect_transact({READ, 8'd0, 12'd0, address}, 4'd0, value);
  endtask

  task automatic command(input logic [3:0] kind, input logic [19:0] argument, input logic [3:0] expected);
    logic [31:0] data;
    expect_transact({kind, 8'd0, argument}, expected, data);
  endtask

  // Wait for an event of one code and take it from the queue
  bit     event_found = 1'b0;
  longint event_cycle = 0;

  task automatic wait_event(input logic [3:0] code, input int max_cycles, output logic [19:0] argument);
    int count;
    argument    = '0;
    event_found = 1'b0;
    count = 0;
    forever begin
      foreach (events[i]) begin
        if (events[i][27:24] == code) begin
          argument    = events[i][19:0];
          event_found = 1'b1;
          event_cycle = event_cycles[i];
          events.delete(i);
          event_cycles.delete(i);
          return;
        end
      end
      @(posedge core_clk);
      #0.1;
      count++;
      if (count > max_cycles) begin
        fail($sformatf("no event %0d within %0d core cycles", code, max_cycles));
        return;
      end
    end
  endtask

  function automatic int count_events(input logic [3:0] code);
    int total = 0;
    foreach (events[i])
      if (events[i][27:24] == code)
        total++;
    return total;
  endfunction

endmodule
