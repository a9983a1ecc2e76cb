// Gram build control
module dpd_build_control
  import dpd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       build_start,
  input  logic [10:0]                build_len,
  output logic                       build_done,
  output logic [31:0]                perf_gram,

  output logic                       job_start,
  output logic                       job_history,
  output logic [1:0]                 job_history_index,
  output logic [9:0]                 job_sample,
  input  logic                       job_done,
  output logic                       term_shift,
  output logic                       stream_start,
  output logic                       stream_first,
  output logic                       stream_last,

  output logic [LANES-1:0]           sel_valid,
  output logic [LANES-1:0]           sel_diag,
  output logic [LANES-1:0][TERMS-1:0] sel_a,
  output logic [LANES-1:0][TERMS-1:0] sel_b,

  output logic [GRAM_BANKS-1:0]      bank_read,
  output logic [GRAM_BANKS-1:0][7:0] bank_addr,
  output logic [GRAM_BANKS-1:0][2:0] bank_lane,
  output logic                       bank_first
);

  localparam int BANK_WORDS = GRAM_WORDS / GRAM_BANKS;
  localparam int SAMPLE_CYCLES = 2 * BUILD_SLOTS;
  localparam int FINISH_CYCLES = 10;

  // Word order of each bank: entry w of bank b is the w-th valid word of b
  // in increasing address, as {row, column / 8}.
  function automatic logic [GRAM_WORDS*8-1:0] walk_table();
    logic [GRAM_WORDS*8-1:0] words;
    int count;
    int column;
    words = '0;
    for (int bank = 0; bank < GRAM_BANKS; bank++) begin
      count = 0;
      for (int row = 0; row < TERMS; row++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          column = ((bank - row) & 7) + 8 * quarter;
          if (column >= (row + 1) / 2) begin
            words[(bank * BANK_WORDS + count) * 8 +: 8] = 8'(row * 4 + quarter);
            count++;
          end
        end
      end
    end
    return words;
  endfunction

  localparam logic [GRAM_WORDS*8-1:0] WALK = walk_table();

  typedef enum logic [2:0] {
    IDLE,
    PROLOGUE,
    WAIT,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic        phase;
  logic [10:0] length;
  logic [9:0]  sample;
  logic [9:0]  cycle;
  logic        cycle_zero;
  logic [1:0]  job_count;
  logic        job_ready;
  logic [3:0]  finish_count;
  logic        last_sample;

  assign last_sample = 11'(sample) == length - 11'd1;

  // Sample phase
  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // Sample sequence
  always_ff @(posedge clk) begin
    job_start <= 1'b0;
    term_shift <= 1'b0;
    stream_start <= 1'b0;
    build_done <= 1'b0;
    if (rst) begin
      state <= IDLE;
      job_ready <= 1'b0;
      job_history <= 1'b0;
      job_history_index <= '0;
      job_sample <= '0;
      job_count <= '0;
      length <= '0;
      sample <= '0;
      cycle <= '0;
      cycle_zero <= 1'b1;
      finish_count <= '0;
      stream_first <= 1'b0;
      stream_last <= 1'b0;
    end else begin
      if (job_done)
        job_ready <= 1'b1;

      case (state)
        IDLE: begin
          if (build_start) begin
            length <= build_len;
            sample <= '0;
            job_count <= '0;
            job_start <= 1'b1;
            job_history <= 1'b1;
            job_history_index <= 2'd0;
            job_ready <= 1'b0;
            state <= PROLOGUE;
          end
        end

        // history samples x(-3) to x(-1), then sample 0
        PROLOGUE: begin
          if (job_done) begin
            if (job_count == 2'd3) begin
              state <= WAIT;
            end else begin
              term_shift <= 1'b1;
              job_count <= job_count + 2'd1;
              job_start <= 1'b1;
              job_history <= job_count != 2'd2;
              job_history_index <= job_count + 2'd1;
              job_sample <= '0;
              job_ready <= 1'b0;
            end
          end
        end

        // start a sample on an even cycle
        WAIT: begin
          if (phase && job_ready) begin
            cycle <= '0;
            cycle_zero <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          cycle <= cycle + 10'd1;
          cycle_zero <= 1'b0;
          if (cycle_zero) begin
            term_shift <= 1'b1;
            stream_start <= 1'b1;
            stream_first <= sample == '0;
            stream_last <= last_sample;
          end
          if (cycle == 10'd2 && !last_sample) begin
            job_start <= 1'b1;
            job_history <= 1'b0;
            job_sample <= sample + 10'd1;
            job_ready <= 1'b0;
          end
          if (cycle == 10'(SAMPLE_CYCLES - 1)) begin
            if (last_sample) begin
              finish_count <= '0;
              state <= FINISH;
            end else begin
              sample <= sample + 10'd1;
              cycle <= '0;
              cycle_zero <= 1'b1;
              if (!job_ready)
                state <= WAIT;
            end
          end
        end

        FINISH: begin
          finish_count <= finish_count + 4'd1;
          if (finish_count == 4'(FINISH_CYCLES - 1)) begin
            build_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Slot issue on even cycles
  logic                       slot_issue;
  logic [10:0]                slot_k;
  logic [10:0]                next_k;
  logic [GRAM_BANKS-1:0][6:0] walk_count;
  logic [GRAM_BANKS-1:0][6:0] walk_now;
  logic [GRAM_BANKS-1:0]      slot_read;
  logic [GRAM_BANKS-1:0][7:0] slot_addr;
  logic [GRAM_BANKS-1:0][2:0] slot_lane;

  assign slot_issue = state == RUN && !cycle[0];
  assign slot_k = cycle_zero ? '0 : next_k;

  for (genvar bank = 0; bank < GRAM_BANKS; bank++) begin : g_walk
    assign slot_lane[bank] = 3'(bank) - slot_k[2:0];
    assign slot_read[bank] = int'(slot_lane[bank]) < LANES
                             && slot_k + 11'(slot_lane[bank]) < 11'(GRAM_WORDS);
    assign walk_now[bank] = cycle_zero ? '0 : walk_count[bank];
    assign slot_addr[bank] = WALK[(bank * BANK_WORDS + int'(walk_now[bank])) * 8 +: 8];

    always_ff @(posedge clk) begin
      if (slot_issue)
        walk_count[bank] <= walk_now[bank] + 7'(slot_read[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_issue)
      next_k <= slot_k + 11'(LANES);
  end

  // Slot pipeline: P1 feeds the term selects, P3 the bank reads
  logic                       p1_valid;
  logic                       p1_first;
  logic                       p1_mark;
  logic [2:0]                 p1_base;
  logic [GRAM_BANKS-1:0]      p1_read;
  logic [GRAM_BANKS-1:0][7:0] p1_addr;
  logic [GRAM_BANKS-1:0][2:0] p1_lane;
  logic                       p2_valid;
  logic                       p2_first;
  logic                       p2_mark;
  logic [GRAM_BANKS-1:0]      p2_read;
  logic [GRAM_BANKS-1:0][7:0] p2_addr;
  logic [GRAM_BANKS-1:0][2:0] p2_lane;
  logic                       p3_valid;
  logic                       p3_first;
  logic                       p3_mark;
  logic [GRAM_BANKS-1:0]      p3_read;
  logic [GRAM_BANKS-1:0][7:0] p3_addr;
  logic [GRAM_BANKS-1:0][2:0] p3_lane;
  logic                       slot_zero;
  logic                       sample_end;

  assign slot_zero = slot_issue && cycle_zero;
  assign sample_end = state == FINISH && finish_count == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_mark <= 1'b0;
      p2_valid <= 1'b0;
      p2_mark <= 1'b0;
      p3_valid <= 1'b0;
      p3_mark <= 1'b0;
    end else if (!phase) begin
      p1_valid <= slot_issue;
      p1_mark <= slot_zero || sample_end;
      p2_valid <= p1_valid;
      p2_mark <= p1_mark;
      p3_valid <= p2_valid;
      p3_mark <= p2_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      p1_first <= sample == '0;
      p1_base <= slot_k[2:0];
      p1_read <= slot_read;
      p1_addr <= slot_addr;
      p1_lane <= slot_lane;
      p2_first <= p1_first;
      p2_read <= p1_read;
      p2_addr <= p1_addr;
      p2_lane <= p1_lane;
      p3_first <= p2_first;
      p3_read <= p2_read;
      p3_addr <= p2_addr;
      p3_lane <= p2_lane;
    end
  end

  // Term selects, one-hot: entry 0 in the first cycle of a slot, entry 1 in the second
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [2:0] bank;
    logic [5:0] row;
    logic [4:0] column;
    logic       diagonal;

    assign bank = p1_base + 3'(lane);
    assign row = p1_addr[bank][7:2];
    assign column = {p1_addr[bank][1:0], bank - row[2:0]};
    assign diagonal = !row[0] && column == row[5:1];

    always_ff @(posedge clk) begin
      if (rst) begin
        sel_valid[lane] <= 1'b0;
        sel_diag[lane] <= 1'b0;
      end else begin
        sel_valid[lane] <= p1_valid && p1_read[bank];
        sel_diag[lane] <= phase && diagonal;
      end
      sel_a[lane] <= TERMS'(1) << row;
      sel_b[lane] <= TERMS'(1) << {column, !phase || diagonal};
    end
  end

  // Bank requests one cycle ahead of the read
  assign bank_read = phase && p3_valid ? p3_read : '0;
  assign bank_addr = p3_addr;
  assign bank_lane = p3_lane;
  assign bank_first = p3_first;

  // Worst spacing of first reads
  logic        read_mark;
  logic        perf_seen;
  logic [31:0] perf_count;

  always_ff @(posedge clk) begin
    if (rst || build_start) begin
      read_mark <= 1'b0;
      perf_seen <= 1'b0;
      perf_count <= '0;
      perf_gram <= '0;
    end else begin
      read_mark <= phase && p3_mark;
      perf_count <= perf_count + 32'd1;
      if (read_mark) begin
        if (perf_seen && perf_count > perf_gram)
          perf_gram <= perf_count;
        perf_seen <= 1'b1;
        perf_count <= 32'd1;
      end
    end
  end

endmodule
