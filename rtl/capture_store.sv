// Capture bank writes and reads
module dpd_capture_store (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         smp_rst_core,

  input  logic         cap_start,
  input  logic [10:0]  cap_len,
  output logic         cap_done,
  output logic         cap_abort,
  output logic         cap_overflow,

  output logic         start_toggle,
  input  logic         overflow_toggle,
  input  logic         front_reset,

  input  logic         ref_empty,
  input  logic [127:0] ref_data,
  output logic         ref_pop,
  input  logic         obs_empty,
  input  logic [127:0] obs_data,
  output logic         obs_pop,

  input  logic         rd_en,
  input  logic [9:0]   rd_sample,
  input  logic [7:0]   rd_obs_word,
  output logic [1:0]   rd_bank,

  output logic [3:0]   ref_ce,
  output logic         ref_we,
  output logic [7:0]   ref_addr,
  output logic [127:0] ref_wdata,
  output logic         obs_ce,
  output logic         obs_we,
  output logic [7:0]   obs_addr,
  output logic [127:0] obs_wdata
);

  logic        read_rst;
  logic        active;
  logic [10:0] ref_count;
  logic [8:0]  obs_count;
  logic        ref_write;
  logic        obs_write;
  logic        overflow_seen;
  logic        overflow_prev;
  logic        overflow_event;
  logic        front_reset_seen;
  logic        reset_view;
  logic        complete;
  logic [1:0]  rd_bank_early;

  assign read_rst = core_rst || smp_rst_core;

  // see a full FIFO reported by the sample domain
  dpd_sync2 u_overflow_sync (
    .clk (clk),
    .d   (overflow_toggle),
    .q   (overflow_seen)
  );

  always_ff @(posedge clk) begin
    overflow_prev <= overflow_seen;
  end

  assign overflow_event = (overflow_seen != overflow_prev) && !read_rst;

  // Abandon a start that meets a sample reset in either domain's copy, without sending it, so that
  // the sample side never arms a capture that the core has given up. A reset that begins after the
  // start reaches the core while the capture is active and abandons it there.
  dpd_sync2 u_front_reset_sync (
    .clk (clk),
    .d   (front_reset),
    .q   (front_reset_seen)
  );

  assign reset_view = smp_rst_core || front_reset_seen;

  // Pop every word. Outside a capture the words are left over from an abandoned one and are
  // dropped.
  assign ref_pop = !ref_empty && !read_rst && (!active || (ref_count != cap_len));
  assign obs_pop = !obs_empty && !read_rst && (!active || (obs_count != cap_len[10:2]));
  assign ref_write = ref_pop && active;
  assign obs_write = obs_pop && active;
  assign complete = active && (ref_count == cap_len) && (obs_count == cap_len[10:2]);

  // run one capture
  always_ff @(posedge clk) begin
    if (core_rst) begin
      active <= 1'b0;
      start_toggle <= 1'b0;
      cap_done <= 1'b0;
      cap_abort <= 1'b0;
      cap_overflow <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      cap_abort <= 1'b0;
      if (cap_start && reset_view) begin
        cap_abort <= 1'b1;
        cap_overflow <= 1'b0;
      end else if (cap_start) begin
        active <= 1'b1;
        start_toggle <= !start_toggle;
        cap_overflow <= 1'b0;
      end else if (complete) begin
        active <= 1'b0;
        cap_done <= 1'b1;
      end else if (active && (smp_rst_core || overflow_event)) begin
        active <= 1'b0;
        cap_abort <= 1'b1;
        cap_overflow <= overflow_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cap_start) begin
      ref_count <= 11'd0;
      obs_count <= 9'd0;
    end else begin
      if (ref_write) begin
        ref_count <= ref_count + 11'd1;
      end
      if (obs_write) begin
        obs_count <= obs_count + 9'd1;
      end
    end
  end

  // Register every bank input. Writes come only during a capture and reads only outside one, so
  // the write side wins without a check.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ref_ce <= 4'd0;
      ref_we <= 1'b0;
      obs_ce <= 1'b0;
      obs_we <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        ref_ce[bank] <= ref_write ? (ref_count[9:8] == bank[1:0]) : (rd_en && (rd_sample[9:8] == bank[1:0]));
      end
      ref_we <= ref_write;
      obs_ce <= obs_write || rd_en;
      obs_we <= obs_write;
    end
  end

  always_ff @(posedge clk) begin
    ref_addr <= ref_write ? ref_count[7:0] : rd_sample[7:0];
    obs_addr <= obs_write ? obs_count[7:0] : rd_obs_word;
    ref_wdata <= ref_data;
    obs_wdata <= obs_data;
  end

  // select the reference bank that returns the read
  always_ff @(posedge clk) begin
    rd_bank_early <= rd_sample[9:8];
    rd_bank <= rd_bank_early;
  end

endmodule
