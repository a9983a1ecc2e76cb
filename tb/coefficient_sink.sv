// Coefficient sink

module coefficient_sink (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [5:0]  m_coef_addr,
  input  logic [63:0] m_coef_data,
  input  logic        m_coef_last,
  input  logic        m_coef_valid,
  output logic        m_coef_ready
);

  logic [63:0] words[64];
  logic [63:0] live[64];
  int          next_address = 0;
  int unsigned sends = 0;
  int unsigned words_taken = 0;
  longint      cycle = 0;
  longint      last_word_cycle = 0;
  longint      first_word_cycle = 0;
  int          stall_percent = 0;
  bit          stall = 1'b0;
  bit          hold_last = 1'b0;
  bit          enabled = 1'b0;
  int          errors = 0;
  realtime     reset_fall_time = -1.0;
  realtime     previous_edge = 0.0;

  logic [5:0]  addr_sampled;
  logic [63:0] data_sampled;
  logic        last_sampled = 1'b0;
  logic        valid_sampled = 1'b0;
  logic        ready_sampled = 1'b0;

  initial m_coef_ready = 1'b0;

  always @(negedge core_rst_n)
    reset_fall_time = $realtime;

  always @(negedge core_clk) begin
    addr_sampled  = m_coef_addr;
    data_sampled  = m_coef_data;
    last_sampled  = m_coef_last;
    valid_sampled = m_coef_valid;
    ready_sampled = m_coef_ready;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (enabled && valid_sampled && ready_sampled) begin
      if (addr_sampled != 6'(next_address)) begin
        errors++;
        $display("BENCH ERROR %0.3f ns: m_coef_addr %0d, expected %0d", $realtime, addr_sampled, next_address);
      end
      if (last_sampled !== (next_address == 63)) begin
        errors++;
        $display("BENCH ERROR %0.3f ns: m_coef_last %b at word %0d", $realtime, last_sampled, next_address);
      end
      if (next_address == 0)
        first_word_cycle = cycle;
      words[next_address] = data_sampled;
      words_taken++;
      last_word_cycle = cycle;
      if (next_address == 63) begin
        live = words;
        sends++;
        next_address = 0;
      end else begin
        next_address++;
      end
    end

    // Drop a send that a core reset cuts off
    if ((!core_rst_n || reset_fall_time > previous_edge) && reset_fall_time < $realtime)
      next_address = 0;
    previous_edge = $realtime;

    // Keep the last word of a send waiting on request
    #0.05;
    m_coef_ready = !stall && !(hold_last && m_coef_valid && m_coef_addr == 6'd63) && ($urandom_range(99) >= stall_percent);
  end

endmodule
