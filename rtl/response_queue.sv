// Response and event queue
module dpd_response_queue #(
  parameter int DEPTH = 6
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

  logic [31:0] slot [DEPTH];
  logic [2:0]  count;
  logic        head_valid;
  logic        pop;
  logic [2:0]  kept;
  logic [2:0]  response_position;
  logic [2:0]  data_position;
  logic [2:0]  count_next;

  // The head slot is the pin register, and its valid falls with the reset.
  assign m_cfg_valid = head_valid && !rst;
  assign m_cfg_data = slot[0];
  assign pop = m_cfg_valid && m_cfg_ready;

  // place new words behind the kept ones, an event ahead of a response made in the same cycle
  assign kept = count - {2'd0, pop};
  assign response_position = kept + {2'd0, event_valid};
  assign data_position = response_position + {2'd0, response_valid};
  assign count_next = data_position + {2'd0, data_valid};
  assign idle_next = (kept == 3'd0) && !event_valid;

  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (event_valid && (kept == position[2:0])) begin
        slot[position] <= event_word;
      end else if (response_valid && (response_position == position[2:0])) begin
        slot[position] <= response_word;
      end else if (data_valid && (data_position == position[2:0])) begin
        slot[position] <= data_word;
      end else if (pop && (position < DEPTH - 1)) begin
        slot[position] <= slot[position + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != 3'd0;
    end
  end

endmodule
