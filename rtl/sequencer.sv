// Sequencer
module dpd_sequencer
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        smp_rst,

  input  logic [31:0] s_cfg_data,
  input  logic        s_cfg_valid,
  output logic        s_cfg_ready,
  output logic [31:0] m_cfg_data,
  output logic        m_cfg_valid,
  input  logic        m_cfg_ready,

  output logic [5:0]  m_coef_addr,
  output logic [63:0] m_coef_data,
  output logic        m_coef_last,
  output logic        m_coef_valid,
  input  logic        m_coef_ready,

  output logic        cap_start,
  output logic [10:0] cap_len,
  output logic [7:0]  cap_delay,
  input  logic        cap_done,
  input  logic        cap_abort,
  input  logic        cap_overflow,

  output logic        build_start,
  output logic [10:0] build_len,
  output logic [31:0] build_gain,
  input  logic        build_done,
  input  logic [31:0] perf_gram,

  output logic        cg_start,
  output logic [5:0]  cg_iterations,
  input  logic        cg_done,
  input  logic [5:0]  cg_applied,
  input  logic        cg_early,
  input  logic [31:0] perf_cg,
  input  logic        corr_done,

  output logic        x_wr_en,
  output logic [5:0]  x_wr_addr,
  output logic [63:0] x_wr_data,
  output logic        x_rd_en,
  output logic [5:0]  x_rd_addr,
  input  logic [63:0] x_rd_data,

  output logic        sel_write,
  output logic        sel_target,
  input  logic        gate_a_on,
  input  logic        gate_b_on,
  input  logic        sel_current,

  output logic        hold,
  input  logic        drained
);

  logic        queue_idle_next;
  logic        update_running;
  logic        capture_running;
  logic        identity_running;
  logic        send_busy;
  logic        send_running;
  logic        switch_running;
  logic        paused;
  logic [15:0] status;

  logic        response_valid;
  logic [31:0] response_word;
  logic        data_valid;
  logic [31:0] data_word;
  logic        event_valid;
  logic [31:0] event_word;
  logic [4:1]  event_pending;
  logic [4:1]  event_due;
  logic [3:0]  event_code;
  logic [19:0] event_arg;

  logic [10:0] capture_len;
  logic [7:0]  delay;
  logic [31:0] gain;
  logic [5:0]  iterations;
  logic [31:0] updates;
  logic [31:0] perf_gram_reg;
  logic [31:0] perf_cg_reg;
  logic [31:0] perf_update;
  logic        last_aborted;
  logic        last_overflow;
  logic        last_early;
  logic [7:0]  last_applied;

  logic        start_update;
  logic        switch_request;
  logic        switch_target;
  logic        resume_request;
  logic        load_send;
  logic        load_wr_en;
  logic [5:0]  load_wr_addr;
  logic [63:0] load_wr_data;
  logic        ident_wr_en;
  logic [5:0]  ident_wr_addr;
  logic [63:0] ident_wr_data;
  logic        update_send;
  logic        send_done;
  logic        update_done;
  logic        update_aborted;
  logic        identity_done;
  logic        switch_done;
  logic        drained_core;

  assign send_running = send_busy || identity_running;
  assign status = {last_applied, last_early, last_aborted, last_overflow, send_running, sel_current, paused, switch_running, update_running};

  // packets and registers
  dpd_packet_decoder u_decoder (
    .clk             (clk),
    .rst             (rst),
    .s_cfg_data      (s_cfg_data),
    .s_cfg_valid     (s_cfg_valid),
    .s_cfg_ready     (s_cfg_ready),
    .queue_idle_next (queue_idle_next),
    .update_running  (update_running),
    .send_running    (send_running),
    .switch_running  (switch_running),
    .paused          (paused),
    .status          (status),
    .updates         (updates),
    .perf_gram       (perf_gram_reg),
    .perf_cg         (perf_cg_reg),
    .perf_update     (perf_update),
    .capture_len     (capture_len),
    .delay           (delay),
    .gain            (gain),
    .iterations      (iterations),
    .response_valid  (response_valid),
    .response_word   (response_word),
    .data_valid      (data_valid),
    .data_word       (data_word),
    .start_update    (start_update),
    .switch_request  (switch_request),
    .switch_target   (switch_target),
    .resume_request  (resume_request),
    .load_send       (load_send),
    .load_wr_en      (load_wr_en),
    .load_wr_addr    (load_wr_addr),
    .load_wr_data    (load_wr_data)
  );

  // Queue an event in the cycle in which the state that it reports becomes visible, so that no
  // response decided on that state goes ahead of it. One event leaves a cycle, the lowest code
  // first when several fall due together.
  assign event_due = event_pending | {identity_done, switch_done, update_aborted, update_done};

  always_comb begin
    event_code = 4'd0;
    for (int code = 4; code >= 1; code--) begin
      if (event_due[code]) begin
        event_code = code[3:0];
      end
    end
  end

  assign event_valid = event_code != 4'd0;
  assign event_arg = (event_code == EV_UPDATE_DONE) ? {12'd0, last_applied} :
                     (event_code == EV_SWITCH_DONE) ? {19'd0, sel_current} : 20'd0;
  assign event_word = {4'h9, event_code, 4'h0, event_arg};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_pending <= 4'd0;
    end else begin
      for (int code = 1; code <= 4; code++) begin
        event_pending[code] <= event_due[code] && (event_code != code[3:0]);
      end
    end
  end

  dpd_response_queue #(
    .DEPTH (8)
  ) u_queue (
    .clk            (clk),
    .rst            (rst),
    .event_valid    (event_valid),
    .event_word     (event_word),
    .response_valid (response_valid),
    .response_word  (response_word),
    .data_valid     (data_valid),
    .data_word      (data_word),
    .idle_next      (queue_idle_next),
    .m_cfg_data     (m_cfg_data),
    .m_cfg_valid    (m_cfg_valid),
    .m_cfg_ready    (m_cfg_ready)
  );

  // update phases, identity and counters
  dpd_update_control u_update (
    .clk              (clk),
    .rst              (rst),
    .start_update     (start_update),
    .update_running   (update_running),
    .capture_running  (capture_running),
    .identity_running (identity_running),
    .cap_start        (cap_start),
    .cap_done         (cap_done),
    .cap_abort        (cap_abort),
    .cap_overflow     (cap_overflow),
    .build_start      (build_start),
    .build_done       (build_done),
    .perf_gram_in     (perf_gram),
    .corr_done        (corr_done),
    .cg_start         (cg_start),
    .cg_done          (cg_done),
    .cg_applied       (cg_applied),
    .cg_early         (cg_early),
    .perf_cg_in       (perf_cg),
    .send_start       (update_send),
    .send_done        (send_done),
    .ident_wr_en      (ident_wr_en),
    .ident_wr_addr    (ident_wr_addr),
    .ident_wr_data    (ident_wr_data),
    .update_done      (update_done),
    .update_aborted   (update_aborted),
    .identity_done    (identity_done),
    .last_aborted     (last_aborted),
    .last_overflow    (last_overflow),
    .last_early       (last_early),
    .last_applied     (last_applied),
    .updates          (updates),
    .perf_gram        (perf_gram_reg),
    .perf_cg          (perf_cg_reg),
    .perf_update      (perf_update)
  );

  // The registers hold still while an update runs, since a WRITE is refused then.
  assign cap_len = capture_len;
  assign cap_delay = delay;
  assign build_len = capture_len;
  assign build_gain = gain;
  assign cg_iterations = iterations;

  // x file writes from LOAD and the identity
  always_ff @(posedge clk) begin
    if (rst) begin
      x_wr_en <= 1'b0;
    end else begin
      x_wr_en <= load_wr_en || ident_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    x_wr_addr <= ident_wr_en ? ident_wr_addr : load_wr_addr;
    x_wr_data <= ident_wr_en ? ident_wr_data : load_wr_data;
  end

  // coefficients east
  dpd_coef_sender u_sender (
    .clk          (clk),
    .rst          (rst),
    .start        (update_send || load_send),
    .busy         (send_busy),
    .done         (send_done),
    .x_rd_en      (x_rd_en),
    .x_rd_addr    (x_rd_addr),
    .x_rd_data    (x_rd_data),
    .m_coef_addr  (m_coef_addr),
    .m_coef_data  (m_coef_data),
    .m_coef_last  (m_coef_last),
    .m_coef_valid (m_coef_valid),
    .m_coef_ready (m_coef_ready)
  );

  // clock switch
  dpd_sync2 u_drained_sync (
    .clk (clk),
    .d   (drained),
    .q   (drained_core)
  );

  dpd_switch_control u_switch (
    .clk             (clk),
    .rst             (rst),
    .smp_rst         (smp_rst),
    .switch_request  (switch_request),
    .switch_target   (switch_target),
    .resume_request  (resume_request),
    .capture_running (capture_running),
    .hold            (hold),
    .drained         (drained_core),
    .sel_write       (sel_write),
    .sel_target      (sel_target),
    .gate_a_on       (gate_a_on),
    .gate_b_on       (gate_b_on),
    .switch_running  (switch_running),
    .paused          (paused),
    .switch_done     (switch_done)
  );

endmodule
