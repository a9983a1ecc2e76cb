// Configuration packet decoder and registers
module dpd_packet_decoder
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] s_cfg_data,
  input  logic        s_cfg_valid,
  output logic        s_cfg_ready,
  input  logic        queue_idle_next,

  input  logic        update_running,
  input  logic        send_running,
  input  logic        switch_running,
  input  logic        paused,

  input  logic [15:0] status,
  input  logic [31:0] updates,
  input  logic [31:0] perf_gram,
  input  logic [31:0] perf_cg,
  input  logic [31:0] perf_update,

  output logic [10:0] capture_len,
  output logic [7:0]  delay,
  output logic [31:0] gain,
  output logic [5:0]  iterations,

  output logic        response_valid,
  output logic [31:0] response_word,
  output logic        data_valid,
  output logic [31:0] data_word,

  output logic        start_update,
  output logic        switch_request,
  output logic        switch_target,
  output logic        resume_request,
  output logic        load_send,
  output logic        load_wr_en,
  output logic [5:0]  load_wr_addr,
  output logic [63:0] load_wr_data
);

  localparam logic [31:0] ID_VALUE = 32'hCAB10000 + LANES;

  // input pins and word counting
  logic        ready;
  logic        fire;
  logic        header_expected;
  logic [7:0]  remaining;
  logic [31:0] word;
  logic        word_valid;
  logic        word_is_header;
  logic        word_last;

  // header fields
  logic [3:0]  header_type;
  logic [7:0]  header_length;
  logic [19:0] header_arg;
  logic        header_known;
  logic [7:0]  expected_length;
  logic [19:0] arg_mask;
  logic        header_malformed;

  // packet in progress
  logic [3:0]  packet_type;
  logic [19:0] packet_arg;
  logic        packet_unknown;
  logic        packet_malformed;
  logic        packet_refused;
  logic [7:0]  payload_index;
  logic [31:0] load_real;

  // completion
  logic        complete;
  logic [3:0]  current_type;
  logic [19:0] current_arg;
  logic        current_unknown;
  logic        current_malformed;
  logic [7:0]  address;
  logic        address_known;
  logic        address_writable;
  logic        value_ok;
  logic [31:0] read_value;
  logic [3:0]  status_code;
  logic        accepted;
  logic        header_now;

  assign s_cfg_ready = ready && !rst;
  assign fire = s_cfg_valid && s_cfg_ready;

  // register the pins
  always_ff @(posedge clk) begin
    word <= s_cfg_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_is_header <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= fire;
      word_is_header <= header_expected;
      word_last <= !header_expected && (remaining == 8'd1);
    end
  end

  // split the header
  assign header_type = word[31:28];
  assign header_length = word[27:20];
  assign header_arg = word[19:0];
  assign header_now = word_valid && word_is_header;

  always_comb begin
    header_known = 1'b1;
    expected_length = 8'd0;
    arg_mask = 20'h00000;
    case (header_type)
      PKT_WRITE: begin
        expected_length = 8'd1;
        arg_mask = 20'h000FF;
      end
      PKT_READ: begin
        arg_mask = 20'h000FF;
      end
      PKT_START: ;
      PKT_LOAD: begin
        expected_length = 8'd128;
      end
      PKT_SWITCH: begin
        arg_mask = 20'h00001;
      end
      PKT_RESUME: ;
      default: header_known = 1'b0;
    endcase
  end

  assign header_malformed = (header_length != expected_length) || ((header_arg & ~arg_mask) != 20'h00000);

  // Count the payload at the pins. The ready stays low for one cycle after a header while its
  // length is decoded, and after the last word of a packet until its response has left.
  always_ff @(posedge clk) begin
    if (rst) begin
      header_expected <= 1'b1;
      remaining <= 8'd0;
    end else if (fire && !header_expected) begin
      remaining <= remaining - 8'd1;
      if (remaining == 8'd1) begin
        header_expected <= 1'b1;
      end
    end else if (fire) begin
      header_expected <= 1'b0;
    end else if (header_now) begin
      remaining <= header_length;
      if (header_length == 8'd0) begin
        header_expected <= 1'b1;
      end
    end
  end

  assign complete = word_valid && (word_is_header ? (header_length == 8'd0) : word_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else begin
      ready <= !(fire && (header_expected || (remaining == 8'd1))) && !complete && queue_idle_next;
    end
  end

  // keep the header of a packet with payload
  always_ff @(posedge clk) begin
    if (header_now) begin
      packet_type <= header_type;
      packet_arg <= header_arg;
      packet_unknown <= !header_known;
      packet_malformed <= header_malformed;
      packet_refused <= update_running || send_running;
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      payload_index <= 8'd0;
    end else if (word_valid) begin
      payload_index <= payload_index + 8'd1;
    end
  end

  // write x from a LOAD payload, one entry for each pair of words
  assign accepted = (packet_type == PKT_LOAD) && !packet_unknown && !packet_malformed && !packet_refused;

  always_ff @(posedge clk) begin
    if (word_valid && !word_is_header && !payload_index[0]) begin
      load_real <= word;
    end
  end

  always_ff @(posedge clk) begin
    load_wr_addr <= payload_index[6:1];
    load_wr_data <= {word, load_real};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_wr_en <= 1'b0;
    end else begin
      load_wr_en <= word_valid && !word_is_header && payload_index[0] && accepted;
    end
  end

  // decide the response of a complete packet
  assign current_type = word_is_header ? header_type : packet_type;
  assign current_arg = word_is_header ? header_arg : packet_arg;
  assign current_unknown = word_is_header ? !header_known : packet_unknown;
  assign current_malformed = word_is_header ? header_malformed : packet_malformed;
  assign address = current_arg[7:0];
  assign address_known = address <= REG_PERF_UPDATE;
  assign address_writable = (address >= REG_CAPTURE_LEN) && (address <= REG_ITERATIONS);

  always_comb begin
    case (address)
      REG_CAPTURE_LEN: value_ok = ((word[31:10] == 22'd0) && (word[9:4] != 6'd0) && (word[1:0] == 2'd0)) || (word == 32'd1024);
      REG_DELAY: value_ok = word[31:8] == 24'd0;
      REG_ITERATIONS: value_ok = (word[31:6] == 26'd0) && (word[5:0] != 6'd0) && (!word[5] || (word[4:0] == 5'd0));
      default: value_ok = 1'b1;
    endcase
  end

  always_comb begin
    case (address)
      REG_ID: read_value = ID_VALUE;
      REG_CAPTURE_LEN: read_value = {21'd0, capture_len};
      REG_DELAY: read_value = {24'd0, delay};
      REG_GAIN: read_value = gain;
      REG_ITERATIONS: read_value = {26'd0, iterations};
      REG_STATUS: read_value = {16'd0, status};
      REG_UPDATES: read_value = updates;
      REG_PERF_GRAM: read_value = perf_gram;
      REG_PERF_CG: read_value = perf_cg;
      REG_PERF_UPDATE: read_value = perf_update;
      default: read_value = 32'd0;
    endcase
  end

  // Check a WRITE's address before the update that holds the registers, and the value last.
  always_comb begin
    if (current_unknown) begin
      status_code = ST_UNKNOWN;
    end else if (current_malformed) begin
      status_code = ST_MALFORMED;
    end else begin
      case (current_type)
        PKT_WRITE: begin
          if (!address_writable) begin
            status_code = ST_BAD_ADDRESS;
          end else if (update_running) begin
            status_code = ST_BUSY;
          end else if (!value_ok) begin
            status_code = ST_BAD_VALUE;
          end else begin
            status_code = ST_OK;
          end
        end
        PKT_READ: status_code = address_known ? ST_OK : ST_BAD_ADDRESS;
        PKT_START: status_code = (update_running || send_running || switch_running || paused) ? ST_BUSY : ST_OK;
        PKT_LOAD: status_code = packet_refused ? ST_BUSY : ST_OK;
        default: status_code = switch_running ? ST_BUSY : ST_OK;
      endcase
    end
  end

  assign response_valid = complete;
  assign response_word = {4'h8, current_type, status_code, current_arg};
  assign data_valid = complete && (current_type == PKT_READ) && (status_code == ST_OK);
  assign data_word = read_value;

  // act on the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      start_update <= 1'b0;
      switch_request <= 1'b0;
      resume_request <= 1'b0;
      load_send <= 1'b0;
    end else begin
      start_update <= complete && (current_type == PKT_START) && (status_code == ST_OK);
      switch_request <= complete && (current_type == PKT_SWITCH) && (status_code == ST_OK);
      resume_request <= complete && (current_type == PKT_RESUME) && (status_code == ST_OK);
      load_send <= complete && (current_type == PKT_LOAD) && (status_code == ST_OK);
    end
  end

  always_ff @(posedge clk) begin
    if (complete && (current_type == PKT_SWITCH)) begin
      switch_target <= current_arg[0];
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_len <= 11'd1024;
      delay <= 8'd0;
      gain <= 32'h00001000;
      iterations <= 6'd32;
    end else if (complete && (current_type == PKT_WRITE) && (status_code == ST_OK)) begin
      case (address)
        REG_CAPTURE_LEN: capture_len <= word[10:0];
        REG_DELAY: delay <= word[7:0];
        REG_GAIN: gain <= word;
        REG_ITERATIONS: iterations <= word[5:0];
        default: ;
      endcase
    end
  end

endmodule
