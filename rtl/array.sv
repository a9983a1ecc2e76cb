// MAC array: basis generator, lanes and Gram store
module dpd_array
  import dpd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          build_start,
  input  logic [10:0]                   build_len,
  input  logic [31:0]                   build_gain,
  output logic                          build_done,
  output logic [31:0]                   perf_gram,

  output logic                          rd_en,
  output logic [9:0]                    rd_sample,
  output logic [7:0]                    rd_obs_word,
  input  logic [127:0]                  ref_rdata,
  input  logic [127:0]                  obs_rdata,
  input  logic [383:0]                  hist_data,

  output logic                          corr_valid,
  output logic [5:0]                    corr_index,
  output logic [31:0]                   corr_phi,
  output logic [35:0]                   corr_err,
  output logic                          corr_first,
  output logic                          corr_last,

  input  logic                          col_valid,
  input  logic [5:0]                    col_j,
  input  logic [$clog2(ROW_GROUPS)-1:0] col_group,
  input  logic [35:0]                   col_p18,
  input  logic [63:0]                   col_pf,

  output logic                          row_valid,
  output logic [5:0]                    row_i,
  output logic [ACC_W-1:0]              row_acc_re,
  output logic [ACC_W-1:0]              row_acc_im,
  output logic [63:0]                   row_pf
);

  // Build control and basis
  logic                       job_start;
  logic                       job_history;
  logic [1:0]                 job_history_index;
  logic [9:0]                 job_sample;
  logic                       job_done;
  logic                       term_shift;
  logic                       stream_start;
  logic                       stream_first;
  logic                       stream_last;
  logic [LANES-1:0]           sel_valid;
  logic [LANES-1:0]           sel_diag;
  logic [LANES-1:0][TERMS-1:0] sel_a;
  logic [LANES-1:0][TERMS-1:0] sel_b;
  logic [GRAM_BANKS-1:0]      bank_read;
  logic [GRAM_BANKS-1:0][7:0] bank_addr;
  logic [GRAM_BANKS-1:0][2:0] bank_lane;
  logic                       bank_first;
  logic [LANES-1:0]           term_valid;
  logic [LANES-1:0]           term_diag;
  logic [LANES-1:0][63:0]     term_data;

  dpd_build_control u_control (
    .clk               (clk),
    .rst               (rst),
    .build_start       (build_start),
    .build_len         (build_len),
    .build_done        (build_done),
    .perf_gram         (perf_gram),
    .job_start         (job_start),
    .job_history       (job_history),
    .job_history_index (job_history_index),
    .job_sample        (job_sample),
    .job_done          (job_done),
    .term_shift        (term_shift),
    .stream_start      (stream_start),
    .stream_first      (stream_first),
    .stream_last       (stream_last),
    .sel_valid         (sel_valid),
    .sel_diag          (sel_diag),
    .sel_a             (sel_a),
    .sel_b             (sel_b),
    .bank_read         (bank_read),
    .bank_addr         (bank_addr),
    .bank_lane         (bank_lane),
    .bank_first        (bank_first)
  );

  dpd_basis u_basis (
    .clk               (clk),
    .rst               (rst),
    .build_start       (build_start),
    .build_gain        (build_gain),
    .hist_data         (hist_data),
    .rd_en             (rd_en),
    .rd_sample         (rd_sample),
    .rd_obs_word       (rd_obs_word),
    .ref_rdata         (ref_rdata),
    .obs_rdata         (obs_rdata),
    .job_start         (job_start),
    .job_history       (job_history),
    .job_history_index (job_history_index),
    .job_sample        (job_sample),
    .job_done          (job_done),
    .term_shift        (term_shift),
    .sel_valid         (sel_valid),
    .sel_diag          (sel_diag),
    .sel_a             (sel_a),
    .sel_b             (sel_b),
    .term_valid        (term_valid),
    .term_diag         (term_diag),
    .term_data         (term_data),
    .stream_start      (stream_start),
    .stream_first      (stream_first),
    .stream_last       (stream_last),
    .corr_valid        (corr_valid),
    .corr_index        (corr_index),
    .corr_phi          (corr_phi),
    .corr_err          (corr_err),
    .corr_first        (corr_first),
    .corr_last         (corr_last)
  );

  // Column register
  logic        column_valid;
  logic [5:0]  column_j;
  logic [6:0]  column_base;
  logic [35:0] column_p18;
  logic [63:0] column_pf;

  always_ff @(posedge clk) begin
    if (rst)
      column_valid <= 1'b0;
    else
      column_valid <= col_valid;
    column_j <= col_j;
    column_base <= 7'(col_group) * 7'(LANES);
    column_p18 <= col_p18;
    column_pf <= col_pf;
  end

  // Column pipeline: p18 meets the read word three cycles on, p_i the sum seven cycles on
  logic [2:0]        pipe_first;
  logic [2:0]        pipe_last;
  logic [2:0][35:0]  pipe_p18;
  logic [6:0]        pipe_end;
  logic [6:0][6:0]   pipe_base;
  logic [6:0][63:0]  pipe_pf;

  always_ff @(posedge clk) begin
    if (rst)
      pipe_end <= '0;
    else
      pipe_end <= {pipe_end[5:0], column_valid && column_j == 6'd63};
    pipe_first <= {pipe_first[1:0], column_j == 6'd0};
    pipe_last <= {pipe_last[1:0], column_j == 6'd63};
    pipe_p18 <= {pipe_p18[1:0], column_p18};
    pipe_base <= {pipe_base[5:0], column_base};
    pipe_pf <= {pipe_pf[5:0], column_pf};
  end

  // Delay the build requests one cycle, because the lane sum now comes a cycle later than the
  // control's walk assumes. The last Gram write still lands two cycles ahead of build_done.
  logic [GRAM_BANKS-1:0]      request_read;
  logic [GRAM_BANKS-1:0][7:0] request_addr;
  logic [GRAM_BANKS-1:0][2:0] request_lane;
  logic                       request_first;

  always_ff @(posedge clk) begin
    if (rst)
      request_read <= '0;
    else
      request_read <= bank_read;
    request_addr <= bank_addr;
    request_lane <= bank_lane;
    request_first <= bank_first;
  end

  // Gram store
  logic [LANES-1:0][22:0]      build_re;
  logic [LANES-1:0][22:0]      build_im;
  logic [LANES-1:0]            product_valid;
  logic [LANES-1:0]            product_conj;
  logic [LANES-1:0]            product_own;
  logic [LANES-1:0][63:0]      product_entry;
  logic [LANES-1:0][ACC_W-1:0] hold_re;
  logic [LANES-1:0][ACC_W-1:0] hold_im;
  logic [LANES-1:0][63:0]      hold_pf;

  dpd_gram_store u_gram (
    .clk           (clk),
    .rst           (rst),
    .build_read    (request_read),
    .build_addr    (request_addr),
    .build_lane    (request_lane),
    .build_first   (request_first),
    .lane_re       (build_re),
    .lane_im       (build_im),
    .column_valid  (column_valid),
    .column_j      (column_j),
    .column_base   (column_base),
    .product_valid (product_valid),
    .product_conj  (product_conj),
    .product_own   (product_own),
    .product_entry (product_entry)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dpd_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .term_valid    (term_valid[lane]),
      .term_diag     (term_diag[lane]),
      .term_data     (term_data[lane]),
      .product_valid (product_valid[lane]),
      .product_conj  (product_conj[lane]),
      .product_own   (product_own[lane]),
      .product_first (pipe_first[2]),
      .product_last  (pipe_last[2]),
      .product_entry (product_entry[lane]),
      .product_p18   (pipe_p18[2]),
      .product_pf    (pipe_pf[6]),
      .build_re      (build_re[lane]),
      .build_im      (build_im[lane]),
      .hold_re       (hold_re[lane]),
      .hold_im       (hold_im[lane]),
      .hold_pf       (hold_pf[lane])
    );
  end

  // Row results
  dpd_row_drain u_drain (
    .clk        (clk),
    .rst        (rst),
    .group_end  (pipe_end[6]),
    .group_base (pipe_base[6]),
    .hold_re    (hold_re),
    .hold_im    (hold_im),
    .hold_pf    (hold_pf),
    .row_valid  (row_valid),
    .row_i      (row_i),
    .row_acc_re (row_acc_re),
    .row_acc_im (row_acc_im),
    .row_pf     (row_pf)
  );

endmodule
