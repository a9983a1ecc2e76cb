// Capture alignment in the sample domain
module dpd_capture_front (
  input  logic         clk,
  input  logic         smp_rst,
  input  logic         core_rst_smp,
  input  logic         smp_hold,

  input  logic [31:0]  s_obs_tdata,
  input  logic         s_obs_tvalid,
  output logic         s_obs_tready,

  input  logic         tap_valid,
  input  logic [127:0] tap_data,

  input  logic         start_toggle,
  input  logic [10:0]  cap_len,
  input  logic [7:0]   cap_delay,

  output logic         ref_push,
  output logic [127:0] ref_push_data,
  input  logic         ref_full,
  output logic         obs_push,
  output logic [127:0] obs_push_data,
  input  logic         obs_full,
  output logic         overflow_toggle,
  output logic         reset_seen,

  output logic [383:0] hist_data
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RUNNING
  } state_t;

  state_t        state;
  logic          front_rst;
  logic          obs_ready;
  logic          obs_valid;
  logic [31:0]   obs_data;
  logic          start_seen;
  logic          start_prev;
  logic          arm;
  logic [10:0]   ref_left;
  logic [10:0]   obs_left;
  logic [7:0]    skip_left;
  logic [1:0]    pack_count;
  logic [95:0]   pack_data;
  logic [127:0]  history [3];
  logic          first_beat;
  logic          obs_window;
  logic          ref_take;
  logic          obs_take;
  logic          obs_skip;
  logic          overflow;
  logic          finished;

  // Hold the capture idle and the observation ready low while either reset is in effect.
  assign front_rst = smp_rst || core_rst_smp;

  // Report the reset to the core, which starts no capture until it has seen the reset end here
  always_ff @(posedge clk) begin
    reset_seen <= front_rst;
  end

  // observation pins
  assign s_obs_tready = obs_ready && !front_rst;

  always_ff @(posedge clk) begin
    obs_ready <= !smp_hold;
    obs_data <= s_obs_tdata;
  end

  always_ff @(posedge clk) begin
    if (front_rst) begin
      obs_valid <= 1'b0;
    end else begin
      obs_valid <= s_obs_tvalid && s_obs_tready;
    end
  end

  // detect a new start from the core
  dpd_sync2 u_start_sync (
    .clk (clk),
    .d   (start_toggle),
    .q   (start_seen)
  );

  always_ff @(posedge clk) begin
    start_prev <= start_seen;
  end

  assign arm = (start_seen != start_prev) && !front_rst;

  // select the beats of the capture
  assign first_beat = (state == ARMED) && tap_valid;
  assign obs_window = (state == RUNNING) || first_beat;
  assign ref_take = tap_valid && obs_window && (ref_left != 11'd0);
  assign obs_skip = obs_valid && obs_window && (skip_left != 8'd0);
  assign obs_take = obs_valid && obs_window && (skip_left == 8'd0) && (obs_left != 11'd0);
  assign finished = (state == RUNNING) && (ref_left == 11'd0) && (obs_left == 11'd0);

  // push reference beats and every fourth observation beat
  assign ref_push_data = tap_data;
  assign obs_push_data = {obs_data, pack_data};
  assign overflow = (ref_take && ref_full) || (obs_take && (pack_count == 2'd3) && obs_full);
  assign ref_push = ref_take && !ref_full;
  assign obs_push = obs_take && (pack_count == 2'd3) && !obs_full;

  always_ff @(posedge clk) begin
    if (front_rst) begin
      state <= IDLE;
      overflow_toggle <= 1'b0;
    end else if (arm) begin
      state <= ARMED;
    end else if (overflow) begin
      state <= IDLE;
      overflow_toggle <= !overflow_toggle;
    end else if (first_beat) begin
      state <= RUNNING;
    end else if (finished) begin
      state <= IDLE;
    end
  end

  // count beats against the held length and delay
  always_ff @(posedge clk) begin
    if (arm) begin
      ref_left <= cap_len;
      obs_left <= cap_len;
      skip_left <= cap_delay;
      pack_count <= 2'd0;
    end else begin
      if (ref_take) begin
        ref_left <= ref_left - 11'd1;
      end
      if (obs_skip) begin
        skip_left <= skip_left - 8'd1;
      end
      if (obs_take) begin
        obs_left <= obs_left - 11'd1;
        pack_count <= pack_count + 2'd1;
      end
    end
  end

  // pack observation samples, sample 4a+s at bits 32s+31:32s
  always_ff @(posedge clk) begin
    if (obs_take) begin
      case (pack_count)
        2'd0: pack_data[31:0] <= obs_data;
        2'd1: pack_data[63:32] <= obs_data;
        2'd2: pack_data[95:64] <= obs_data;
        default: ;
      endcase
    end
  end

  // keep the last three reference beats, zero after a sample reset
  always_ff @(posedge clk) begin
    if (smp_rst) begin
      history[0] <= '0;
      history[1] <= '0;
      history[2] <= '0;
    end else if (tap_valid) begin
      history[0] <= tap_data;
      history[1] <= history[0];
      history[2] <= history[1];
    end
  end

  // Freeze x(-3) to x(-1) at x(0). The copy has no reset, so that a sample reset during the build
  // leaves the taps of the running update unchanged.
  always_ff @(posedge clk) begin
    if (first_beat) begin
      hist_data <= {history[0], history[1], history[2]};
    end
  end

endmodule
