// Capture FIFO proof harness
module dpd_capture_fifo_tb #(
  parameter int ADDR_W = 2
) (
  input logic clk_smp,
  input logic clk_core,
  input logic smp_rst_n,
  input logic core_rst_n,
  input logic push,
  input logic push_data,
  input logic pop
);

  localparam int DEPTH = 1 << ADDR_W;
  localparam int MIN_RESET_EDGES = 2;

  logic global_clock;
  logic [ADDR_W:0] tracked_index;

  logic smp_rst;
  logic core_rst_smp;
  logic core_rst;
  logic smp_rst_core;
  logic write_rst;
  logic read_rst;
  logic full;
  logic empty;
  logic pop_data;

  // The script moves every register clocked by global_clock onto the step of the proof, so
  // those registers see each step whichever clock ticks.
  dpd_formal_free u_global_clock (
    .value (global_clock)
  );

  // tracked position
  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_tracked
    dpd_formal_fixed u_tracked_index (
      .value (tracked_index[bit_index])
    );
  end

  // resets into both domains
  dpd_reset_sync u_smp_rst_smp (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .rst   (smp_rst)
  );

  dpd_reset_sync u_core_rst_smp (
    .clk   (clk_smp),
    .rst_n (core_rst_n),
    .rst   (core_rst_smp)
  );

  dpd_reset_sync u_core_rst_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  dpd_reset_sync u_smp_rst_core (
    .clk   (clk_core),
    .rst_n (smp_rst_n),
    .rst   (smp_rst_core)
  );

  // These two lines mirror the FIFO resets of rtl/capture.sv.
  assign write_rst = smp_rst || core_rst_smp;
  assign read_rst = core_rst || smp_rst_core;

  // design under proof
  dpd_capture_fifo #(
    .WIDTH  (1),
    .ADDR_W (ADDR_W)
  ) dut (
    .wr_clk   (clk_smp),
    .wr_rst   (write_rst),
    .wr_en    (push),
    .wr_data  (push_data),
    .wr_full  (full),
    .rd_clk   (clk_core),
    .rd_rst   (read_rst),
    .rd_en    (pop),
    .rd_data  (pop_data),
    .rd_empty (empty)
  );

  // pointer crossings
  logic [ADDR_W:0] wr_crossed;
  logic [ADDR_W:0] rd_crossed;
  logic [ADDR_W:0] wr_took_old;
  logic [ADDR_W:0] wr_took_new;
  logic [ADDR_W:0] rd_took_old;
  logic [ADDR_W:0] rd_took_new;
  logic [ADDR_W:0] wr_caught_up;
  logic [ADDR_W:0] rd_caught_up;

  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_capture
    assign wr_crossed[bit_index] = dut.g_pointer[bit_index].u_wr_sync.d;
    assign rd_crossed[bit_index] = dut.g_pointer[bit_index].u_rd_sync.d;
    assign wr_took_old[bit_index] = dut.g_pointer[bit_index].u_wr_sync.took_old;
    assign wr_took_new[bit_index] = dut.g_pointer[bit_index].u_wr_sync.took_new;
    assign rd_took_old[bit_index] = dut.g_pointer[bit_index].u_rd_sync.took_old;
    assign rd_took_new[bit_index] = dut.g_pointer[bit_index].u_rd_sync.took_new;
  end

  assign wr_caught_up = dut.wr_gray_seen ^~ wr_crossed;
  assign rd_caught_up = dut.rd_gray_seen ^~ rd_crossed;

  // A capture that takes some changing bits old and others new can hold a pointer that the
  // other side never had.
  logic wr_capture_mixed;
  logic rd_capture_mixed;

  assign wr_capture_mixed = (wr_took_old != '0) && (wr_took_new != '0);
  assign rd_capture_mixed = (rd_took_old != '0) && (rd_took_new != '0);

  // inputs of the previous step
  logic clk_smp_before = 1'b0;
  logic clk_core_before = 1'b0;
  logic push_before;
  logic push_data_before;
  logic pop_before;
  logic pop_data_before;
  logic smp_rst_n_before = 1'b0;
  logic core_rst_n_before = 1'b0;
  logic sample_reset_before;
  logic core_reset_before;
  logic [ADDR_W:0] wr_crossed_before;
  logic [ADDR_W:0] rd_crossed_before;

  // The scoreboard takes each domain's reset as the specification states it, apart from the
  // FIFO's wiring above, so that a fault in that wiring shows.
  logic sample_reset;
  logic core_reset;

  assign sample_reset = smp_rst || core_rst_smp;
  assign core_reset = core_rst || smp_rst_core;

  always_ff @(posedge global_clock) begin
    clk_smp_before <= clk_smp;
    clk_core_before <= clk_core;
    push_before <= push;
    push_data_before <= push_data;
    pop_before <= pop;
    pop_data_before <= pop_data;
    smp_rst_n_before <= smp_rst_n;
    core_rst_n_before <= core_rst_n;
    sample_reset_before <= sample_reset;
    core_reset_before <= core_reset;
    wr_crossed_before <= wr_crossed;
    rd_crossed_before <= rd_crossed;
  end

  // edges of this step
  logic smp_edge;
  logic core_edge;

  assign smp_edge = clk_smp && !clk_smp_before;
  assign core_edge = clk_core && !clk_core_before;

  // resets taken at the latest edge
  logic sample_held = 1'b0;
  logic core_held = 1'b0;

  always_ff @(posedge clk_smp) begin
    sample_held <= sample_reset;
  end

  always_ff @(posedge clk_core) begin
    core_held <= core_reset;
  end

  // start in reset, with no edge in the first step
  logic first_step = 1'b1;

  always_ff @(posedge global_clock) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!smp_rst_n && !core_rst_n);
      assume (!clk_smp && !clk_core);
    end
  end

  // Count the edges of each clock while a pin is low. The specification's 10 ns gives at least
  // four edges of each clock, and the proof needs two.
  logic [1:0] smp_pin_smp_edges = '0;
  logic [1:0] smp_pin_core_edges = '0;
  logic [1:0] core_pin_smp_edges = '0;
  logic [1:0] core_pin_core_edges = '0;
  logic [1:0] smp_pin_smp_edges_now;
  logic [1:0] smp_pin_core_edges_now;
  logic [1:0] core_pin_smp_edges_now;
  logic [1:0] core_pin_core_edges_now;

  function automatic logic [1:0] count_edge(logic pin_low, logic [1:0] count, logic clock_edge);
    if (!pin_low) begin
      return 2'd0;
    end
    if (count == 2'd3) begin
      return count;
    end
    return count + clock_edge;
  endfunction

  assign smp_pin_smp_edges_now = count_edge(!smp_rst_n_before, smp_pin_smp_edges, smp_edge);
  assign smp_pin_core_edges_now = count_edge(!smp_rst_n_before, smp_pin_core_edges, core_edge);
  assign core_pin_smp_edges_now = count_edge(!core_rst_n_before, core_pin_smp_edges, smp_edge);
  assign core_pin_core_edges_now = count_edge(!core_rst_n_before, core_pin_core_edges, core_edge);

  always_ff @(posedge global_clock) begin
    smp_pin_smp_edges <= smp_pin_smp_edges_now;
    smp_pin_core_edges <= smp_pin_core_edges_now;
    core_pin_smp_edges <= core_pin_smp_edges_now;
    core_pin_core_edges <= core_pin_core_edges_now;
  end

  // hold each pin for its minimum length
  always_comb begin
    if (smp_rst_n && !smp_rst_n_before) begin
      assume (smp_pin_smp_edges_now >= MIN_RESET_EDGES);
      assume (smp_pin_core_edges_now >= MIN_RESET_EDGES);
    end
    if (core_rst_n && !core_rst_n_before) begin
      assume (core_pin_smp_edges_now >= MIN_RESET_EDGES);
      assume (core_pin_core_edges_now >= MIN_RESET_EDGES);
    end
  end

  // Push only when not full and pop only when not empty. The capture front stops pushing from
  // the second sample edge of a reset, because its state returns to idle at the first, and the
  // FIFO writes its storage even while held in reset.
  always_comb begin
    if (push) begin
      assume (!full);
      assume (!sample_held);
    end
    if (pop) begin
      assume (!empty);
    end
  end

  // transfers of this step
  logic pushed;
  logic popped;

  assign pushed = smp_edge && push_before && !sample_reset_before;
  assign popped = core_edge && pop_before && !core_reset_before;

  // Empty the scoreboard once both domains have held a reset since the latest pin fell. Until
  // then the domain that has not seen the reset may still take the words before it, and the
  // minimum length of a pulse keeps both domains in reset until the second of them holds it.
  logic pin_fell;
  logic sample_pending = 1'b1;
  logic core_pending = 1'b1;
  logic sample_pending_now;
  logic core_pending_now;
  logic clear;

  assign pin_fell = (smp_rst_n_before && !smp_rst_n) || (core_rst_n_before && !core_rst_n);
  assign sample_pending_now = pin_fell || (sample_pending && !(smp_edge && sample_held));
  assign core_pending_now = pin_fell || (core_pending && !(core_edge && core_held));
  assign clear = (sample_pending || core_pending) && !sample_pending_now && !core_pending_now;

  always_ff @(posedge global_clock) begin
    sample_pending <= sample_pending_now;
    core_pending <= core_pending_now;
  end

  // shadow counts
  logic [ADDR_W:0] write_count;
  logic [ADDR_W:0] read_count;
  logic [ADDR_W:0] write_count_now;
  logic [ADDR_W:0] read_count_now;
  logic [ADDR_W:0] fill;
  logic [ADDR_W:0] fill_now;

  assign write_count_now = clear ? '0 : write_count + pushed;
  assign read_count_now = clear ? '0 : read_count + popped;
  assign fill = write_count - read_count;
  assign fill_now = write_count_now - read_count_now;

  always_ff @(posedge global_clock) begin
    write_count <= write_count_now;
    read_count <= read_count_now;
  end

  // tracked word
  logic tracked_waiting;
  logic tracked_data;
  logic tracked_waiting_now;
  logic tracked_data_now;
  logic tracked_pushed;
  logic tracked_popped;

  assign tracked_pushed = pushed && (write_count == tracked_index);
  assign tracked_popped = popped && (read_count == tracked_index);

  always_comb begin
    tracked_waiting_now = tracked_waiting;
    tracked_data_now = tracked_data;
    if (clear) begin
      tracked_waiting_now = 1'b0;
    end else if (tracked_pushed) begin
      tracked_waiting_now = 1'b1;
      tracked_data_now = push_data_before;
    end else if (tracked_popped) begin
      tracked_waiting_now = 1'b0;
    end
  end

  always_ff @(posedge global_clock) begin
    tracked_waiting <= tracked_waiting_now;
    tracked_data <= tracked_data_now;
  end

  // check from the first reset on
  logic armed = 1'b0;

  always_ff @(posedge global_clock) begin
    if (clear) begin
      armed <= 1'b1;
    end
  end

  // pointers and reset
  always_comb begin
    if (armed && sample_held) begin
      assert (dut.wr_binary == '0);
      assert (dut.wr_gray == '0);
    end
    if (armed && core_held) begin
      assert (dut.rd_binary == '0);
      assert (dut.rd_gray == '0);
    end
  end

  // one bit of a crossed pointer per edge
  always_comb begin
    if (armed && !sample_held) begin
      assert ($countones(wr_crossed ^ wr_crossed_before) <= 1);
    end
    if (armed && !core_held) begin
      assert ($countones(rd_crossed ^ rd_crossed_before) <= 1);
    end
  end

  // Words come out in order, none lost, repeated or invented. Once a crossed pointer has
  // arrived as sent and neither domain is near a reset, the flags must match the shadow fill.
  logic settled;

  assign settled = !sample_reset && !sample_held && !core_reset && !core_held;

  always_comb begin
    if (armed) begin
      assert (fill_now <= DEPTH);
    end
    if (armed && popped) begin
      assert (fill != '0);
    end
    if (armed && tracked_popped) begin
      assert (tracked_waiting);
      assert (pop_data_before == tracked_data);
    end
    if (armed && !core_reset && !empty) begin
      assert (fill_now != '0);
    end
    if (armed && settled && (wr_caught_up == '1)) begin
      assert (empty == (fill_now == '0));
    end
    if (armed && settled && (rd_caught_up == '1)) begin
      assert (full == (fill_now == DEPTH));
    end
  end

  // pointers against the shadow counts
  always_comb begin
    if (armed && !sample_held) begin
      assert (dut.wr_binary == write_count_now);
    end
    if (armed && !core_held) begin
      assert (dut.rd_binary == read_count_now);
    end
  end

  // Follow a reset of one pin alone that falls with words in flight. The state is 1 from the
  // fall and 2 once both domains have held that reset.
  logic [1:0] smp_alone = '0;
  logic [1:0] core_alone = '0;
  logic in_transfer;

  assign in_transfer = armed && !sample_held && !core_held && (fill_now != '0);

  always_ff @(posedge global_clock) begin
    if (smp_rst_n_before && !smp_rst_n && core_rst_n && in_transfer && (smp_alone == 2'd0)) begin
      smp_alone <= 2'd1;
    end else if (!core_rst_n && (smp_alone == 2'd1)) begin
      smp_alone <= 2'd0;
    end else if (clear && (smp_alone == 2'd1)) begin
      smp_alone <= 2'd2;
    end
    if (core_rst_n_before && !core_rst_n && smp_rst_n && in_transfer && (core_alone == 2'd0)) begin
      core_alone <= 2'd1;
    end else if (!smp_rst_n && (core_alone == 2'd1)) begin
      core_alone <= 2'd0;
    end else if (clear && (core_alone == 2'd1)) begin
      core_alone <= 2'd2;
    end
  end

  // wraps of the read pointer since the latest reset
  logic [1:0] read_wraps = '0;

  always_ff @(posedge global_clock) begin
    if (clear) begin
      read_wraps <= 2'd0;
    end else if (popped && (read_count == '1) && (read_wraps != 2'd3)) begin
      read_wraps <= read_wraps + 2'd1;
    end
  end

  // Reach each case. The last two reach a pointer's jump to 0 in such a reset arriving in the
  // other domain as a mixture of old and new bits.
  always_comb begin
    if (armed) begin
      cover (!sample_held && full && (fill_now == DEPTH));
      cover (read_wraps == 2'd1);
      cover (read_wraps == 2'd2);
      cover ((smp_alone == 2'd2) && popped);
      cover ((core_alone == 2'd2) && popped);
      cover ((smp_alone == 2'd1) && core_edge && wr_capture_mixed && (wr_crossed_before == '0));
      cover ((core_alone == 2'd1) && smp_edge && rd_capture_mixed && (rd_crossed_before == '0));
    end
  end

endmodule
