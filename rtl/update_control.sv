// Update and identity control
module dpd_update_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        start_update,
  output logic        update_running,
  output logic        capture_running,
  output logic        identity_running,

  output logic        cap_start,
  input  logic        cap_done,
  input  logic        cap_abort,
  input  logic        cap_overflow,

  output logic        build_start,
  input  logic        build_done,
  input  logic [31:0] perf_gram_in,
  input  logic        corr_done,

  output logic        cg_start,
  input  logic        cg_done,
  input  logic [5:0]  cg_applied,
  input  logic        cg_early,
  input  logic [31:0] perf_cg_in,

  output logic        send_start,
  input  logic        send_done,

  output logic        ident_wr_en,
  output logic [5:0]  ident_wr_addr,
  output logic [63:0] ident_wr_data,

  output logic        update_done,
  output logic        update_aborted,
  output logic        identity_done,

  output logic        last_aborted,
  output logic        last_overflow,
  output logic        last_early,
  output logic [7:0]  last_applied,
  output logic [31:0] updates,
  output logic [31:0] perf_gram,
  output logic [31:0] perf_cg,
  output logic [31:0] perf_update
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    BUILD,
    CORRELATION,
    SOLVE,
    SEND
  } state_t;

  typedef enum logic [1:0] {
    IDENT_WRITE,
    IDENT_SEND,
    IDENT_DONE
  } ident_state_t;

  state_t       state;
  ident_state_t ident_state;
  logic [5:0]   ident_addr;
  logic [31:0]  update_cycles;
  logic [5:0]   applied_held;
  logic         early_held;
  logic [31:0]  perf_gram_held;
  logic [31:0]  perf_cg_held;

  assign update_running = state != IDLE;
  assign capture_running = state == CAPTURE;
  assign identity_running = ident_state != IDENT_DONE;

  // run an update through its phases
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cap_start <= 1'b0;
      build_start <= 1'b0;
      cg_start <= 1'b0;
      update_done <= 1'b0;
      update_aborted <= 1'b0;
    end else begin
      cap_start <= 1'b0;
      build_start <= 1'b0;
      cg_start <= 1'b0;
      update_done <= 1'b0;
      update_aborted <= 1'b0;
      case (state)
        IDLE: begin
          if (start_update) begin
            state <= CAPTURE;
            cap_start <= 1'b1;
          end
        end
        CAPTURE: begin
          if (cap_done) begin
            state <= BUILD;
            build_start <= 1'b1;
          end else if (cap_abort) begin
            state <= IDLE;
            update_aborted <= 1'b1;
          end
        end
        BUILD: begin
          if (build_done) begin
            state <= CORRELATION;
          end
        end
        CORRELATION: begin
          if (corr_done) begin
            state <= SOLVE;
            cg_start <= 1'b1;
          end
        end
        SOLVE: begin
          if (cg_done) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (send_done) begin
            state <= IDLE;
            update_done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Count from the cycle after the START response, so that the count at the last coefficient
  // taken equals the cycles between the two.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      update_cycles <= 32'd0;
    end else begin
      update_cycles <= update_cycles + 32'd1;
    end
  end

  // hold the solver's figures until the update completes
  always_ff @(posedge clk) begin
    if ((state == SOLVE) && cg_done) begin
      applied_held <= cg_applied;
      early_held <= cg_early;
      perf_cg_held <= perf_cg_in;
      perf_gram_held <= perf_gram_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_aborted <= 1'b0;
      last_overflow <= 1'b0;
      last_early <= 1'b0;
      last_applied <= 8'd0;
      updates <= 32'd0;
      perf_gram <= 32'd0;
      perf_cg <= 32'd0;
      perf_update <= 32'd0;
    end else if ((state == SEND) && send_done) begin
      last_aborted <= 1'b0;
      last_early <= early_held;
      last_applied <= {2'd0, applied_held};
      updates <= updates + 32'd1;
      perf_gram <= perf_gram_held;
      perf_cg <= perf_cg_held;
      perf_update <= update_cycles;
    end else if ((state == IDLE) && start_update) begin
      last_overflow <= 1'b0;
    end else if ((state == CAPTURE) && !cap_done && cap_abort) begin
      last_aborted <= 1'b1;
      last_overflow <= cap_overflow;
      last_early <= 1'b0;
      last_applied <= 8'd0;
    end
  end

  // write the identity vector after a core reset and send it
  always_ff @(posedge clk) begin
    if (rst) begin
      ident_state <= IDENT_WRITE;
      ident_addr <= 6'd0;
      ident_wr_en <= 1'b0;
      identity_done <= 1'b0;
    end else begin
      ident_wr_en <= 1'b0;
      identity_done <= 1'b0;
      case (ident_state)
        IDENT_WRITE: begin
          ident_wr_en <= 1'b1;
          ident_addr <= ident_addr + 6'd1;
          if (ident_addr == 6'd63) begin
            ident_state <= IDENT_SEND;
          end
        end
        IDENT_SEND: begin
          if (send_done) begin
            ident_state <= IDENT_DONE;
            identity_done <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    ident_wr_addr <= ident_addr;
    ident_wr_data <= {32'd0, ((ident_addr == 6'd0) || (ident_addr == 6'd12) || (ident_addr == 6'd24) || (ident_addr == 6'd36)) ? 32'h01000000 : 32'd0};
  end

  // start a send once the solver is done or the identity is written
  always_ff @(posedge clk) begin
    if (rst) begin
      send_start <= 1'b0;
    end else begin
      send_start <= ((state == SOLVE) && cg_done) || ((ident_state == IDENT_WRITE) && (ident_addr == 6'd63));
    end
  end

endmodule
