// Sample clock switch sequence
module dpd_switch_control (
  input  logic clk,
  input  logic rst,
  input  logic smp_rst,

  input  logic switch_request,
  input  logic switch_target,
  input  logic resume_request,
  input  logic capture_running,

  output logic hold,
  input  logic drained,
  output logic sel_write,
  output logic sel_target,
  input  logic gate_a_on,
  input  logic gate_b_on,

  output logic switch_running,
  output logic paused,
  output logic switch_done
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_CAPTURE,
    DRAIN,
    SELECT,
    WAIT_GATES,
    PAUSED
  } state_t;

  state_t state;
  logic   resume_pending;
  logic   target_running;
  logic   rst_both;

  // The neighbours may be on either clock from the SWITCH response until RESUME, so the sequence
  // is reset only when the select is, with both resets in effect. A core reset alone holds it
  // where it is until the reset ends, and the hold stays on the sample domain throughout.
  assign rst_both = rst && smp_rst;

  assign switch_running = (state != IDLE) && (state != PAUSED);
  assign paused = state == PAUSED;
  assign target_running = sel_target ? (gate_b_on && !gate_a_on) : (gate_a_on && !gate_b_on);

  always_ff @(posedge clk) begin
    if (rst_both) begin
      state <= IDLE;
      sel_write <= 1'b0;
      switch_done <= 1'b0;
    end else if (rst) begin
      sel_write <= 1'b0;
      switch_done <= 1'b0;
    end else begin
      sel_write <= 1'b0;
      switch_done <= 1'b0;
      case (state)
        IDLE: begin
          if (switch_request) begin
            state <= WAIT_CAPTURE;
          end
        end
        WAIT_CAPTURE: begin
          if (!capture_running) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (hold && drained && !resume_pending) begin
            state <= SELECT;
            sel_write <= 1'b1;
          end
        end
        SELECT: begin
          state <= WAIT_GATES;
        end
        WAIT_GATES: begin
          if (target_running) begin
            state <= PAUSED;
            switch_done <= 1'b1;
          end
        end
        PAUSED: begin
          if (switch_request) begin
            state <= DRAIN;
          end else if (resume_request) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (switch_request) begin
      sel_target <= switch_target;
    end
  end

  // After a resume, keep the hold low until the sample domain is seen to leave the drained state,
  // so that a quick second switch never reads the drained flag of the first.
  always_ff @(posedge clk) begin
    if (rst_both) begin
      resume_pending <= 1'b1;
    end else if ((state == PAUSED) && resume_request && !switch_request && !rst) begin
      resume_pending <= 1'b1;
    end else if (!drained) begin
      resume_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_both) begin
      hold <= 1'b0;
    end else begin
      hold <= ((state == DRAIN) && !resume_pending) || (state == SELECT) || (state == WAIT_GATES) || (state == PAUSED);
    end
  end

endmodule
