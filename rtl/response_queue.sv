// Response and event queue
module dpd_response_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        event_valid,
  input  logic [31:0] event_word,
  input  logic        response_valid,
  input  logic [31:0] response_word,
  input  logic        data_valid,
  input  logic [31:0] data_word,
  output logic        idle_next,

  output logic [31:0] m_cfg_data,
  output logic        m_cfg_valid,
  input  logic        m_cfg_ready
);

  localparam int PW = $clog2(DEPTH);

  logic [31:0]   slot [DEPTH];
  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [PW-1:0] stored;
  logic [PW-1:0] response_pointer;
  logic [PW-1:0] data_pointer;
  logic [PW-1:0] write_next;
  logic          arriving;
  logic [31:0]   first_word;
  logic          refill;
  logic [31:0]   refill_word;
  logic          head_valid;
  logic          head_free;
  logic          pop;

  // Gate the pin valid after its register, so that it falls with the reset.
  assign m_cfg_valid = head_valid && !rst;
  assign pop = m_cfg_valid && m_cfg_ready;

  // The pin register is refilled from the ring, so m_cfg_ready only enables the pin register
  // and the read pointer. Every new word is written to the ring, even one that goes straight
  // to the pin register, which then skips it with the read pointer.
  assign head_free = !head_valid || m_cfg_ready;
  assign stored = write_pointer - read_pointer;

  // place new words in order, an event ahead of a response made in the same cycle
  assign response_pointer = write_pointer + PW'(event_valid);
  assign data_pointer = response_pointer + PW'(response_valid);
  assign write_next = data_pointer + PW'(data_valid);
  assign arriving = event_valid || response_valid || data_valid;
  assign first_word = event_valid ? event_word : (response_valid ? response_word : data_word);

  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (event_valid && (write_pointer == PW'(position))) begin
        slot[position] <= event_word;
      end else if (response_valid && (response_pointer == PW'(position))) begin
        slot[position] <= response_word;
      end else if (data_valid && (data_pointer == PW'(position))) begin
        slot[position] <= data_word;
      end
    end
  end

  // choose the next pin word ahead of the ready
  assign refill = (stored != '0) || arriving;
  assign refill_word = (stored != '0) ? slot[read_pointer] : first_word;

  always_ff @(posedge clk) begin
    if (head_free) begin
      m_cfg_data <= refill_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_next;
      if (head_free) begin
        head_valid <= refill;
        if (refill) begin
          read_pointer <= read_pointer + PW'(1);
        end
      end
    end
  end

  // nothing kept after this edge and no event arriving
  assign idle_next = (stored == '0) && (!head_valid || pop) && !event_valid;

endmodule
