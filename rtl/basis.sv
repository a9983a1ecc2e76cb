// Basis generator
module dpd_basis
  import dpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  build_start,
  input  logic [31:0]           build_gain,
  input  logic [383:0]          hist_data,

  output logic                  rd_en,
  output logic [9:0]            rd_sample,
  output logic [7:0]            rd_obs_word,
  input  logic [127:0]          ref_rdata,
  input  logic [127:0]          obs_rdata,

  input  logic                  job_start,
  input  logic                  job_history,
  input  logic [1:0]            job_history_index,
  input  logic [9:0]            job_sample,
  output logic                  job_done,
  input  logic                  term_shift,

  input  logic [LANES-1:0]      sel_valid,
  input  logic [LANES-1:0]      sel_diag,
  input  logic [LANES-1:0][TERMS-1:0] sel_a,
  input  logic [LANES-1:0][TERMS-1:0] sel_b,
  output logic [LANES-1:0]      term_valid,
  output logic [LANES-1:0]      term_diag,
  output logic [LANES-1:0][63:0] term_data,

  input  logic                  stream_start,
  input  logic                  stream_first,
  input  logic                  stream_last,
  output logic                  corr_valid,
  output logic [5:0]            corr_index,
  output logic [31:0]           corr_phi,
  output logic [35:0]           corr_err,
  output logic                  corr_first,
  output logic                  corr_last
);

  // Gain for the whole build
  logic [31:0] gain;

  always_ff @(posedge clk) begin
    if (build_start)
      gain <= build_gain;
  end

  // Fetch the job's sample, two cycles after the read
  logic [1:0]   read_delay;
  logic [1:0]   obs_slot;
  logic [127:0] job_x;
  logic [31:0]  job_y;
  logic         engine_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      read_delay <= '0;
      engine_start <= 1'b0;
    end else begin
      rd_en <= job_start && !job_history;
      read_delay <= {read_delay[0], rd_en};
      engine_start <= (job_start && job_history) || read_delay[1];
    end

    if (job_start && !job_history) begin
      rd_sample <= job_sample;
      rd_obs_word <= job_sample[9:2];
      obs_slot <= job_sample[1:0];
    end

    if (job_start && job_history) begin
      if (job_history_index == 2'd0)
        job_x <= hist_data[127:0];
      else if (job_history_index == 2'd1)
        job_x <= hist_data[255:128];
      else
        job_x <= hist_data[383:256];
    end else if (read_delay[1]) begin
      job_x <= ref_rdata;
      job_y <= obs_rdata[32*obs_slot +: 32];
    end
  end

  logic [3:0][31:0]  cubic;
  logic [3:0][31:0]  quintic;
  logic [15:0][31:0] crosstalk;
  logic [35:0]       error;

  dpd_basis_engine u_engine (
    .clk         (clk),
    .rst         (rst),
    .start       (engine_start),
    .sample      (job_x),
    .observation (job_y),
    .gain        (gain),
    .done        (job_done),
    .cubic       (cubic),
    .quintic     (quintic),
    .crosstalk       (crosstalk),
    .error       (error)
  );

  // Round a complex term by 2^5 for the build, so that the Gram matrix is that of the rounded
  // terms with exact products and stays positive semi-definite at any signal level.
  function automatic logic [31:0] build_term(input logic [31:0] value);
    logic signed [16:0] re;
    logic signed [16:0] im;
    re = (17'(signed'(value[15:0])) + 17'sd16) >>> 5;
    im = (17'(signed'(value[31:16])) + 17'sd16) >>> 5;
    return {im[15:0], re[15:0]};
  endfunction

  // Current terms: memory taps shift, tap 0 and crosstalk load from the job
  logic [TERMS-1:0][31:0] current;
  logic [35:0]            current_error;

  for (genvar beam = 0; beam < 4; beam++) begin : g_beam
    for (genvar order = 0; order < 3; order++) begin : g_order
      localparam int BASE = 12 * beam + 4 * order;

      always_ff @(posedge clk) begin
        if (term_shift) begin
          current[BASE+3] <= current[BASE+2];
          current[BASE+2] <= current[BASE+1];
          current[BASE+1] <= current[BASE];
          if (order == 0)
            current[BASE] <= build_term(job_x[32*beam +: 32]);
          else if (order == 1)
            current[BASE] <= build_term(cubic[beam]);
          else
            current[BASE] <= build_term(quintic[beam]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_shift) begin
      for (int term = 0; term < 16; term++)
        current[48+term] <= build_term(crosstalk[term]);
      current_error <= error;
    end
  end

  // Lane term selects, AND-OR over the one-hot selects
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] pick_a;
    logic [31:0] pick_b;

    always_comb begin
      pick_a = '0;
      pick_b = '0;
      for (int term = 0; term < TERMS; term++) begin
        pick_a = pick_a | (current[term] & {32{sel_a[lane][term]}});
        pick_b = pick_b | (current[term] & {32{sel_b[lane][term]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        term_valid[lane] <= 1'b0;
        term_diag[lane] <= 1'b0;
      end else begin
        term_valid[lane] <= sel_valid[lane];
        term_diag[lane] <= sel_diag[lane];
      end
      term_data[lane] <= {pick_b, pick_a};
    end
  end

  // Correlation stream, one term a cycle, selected by a one-hot copy of the index
  logic             stream_active;
  logic [5:0]       stream_index;
  logic [TERMS-1:0] stream_hot;
  logic [31:0]      stream_phi;
  logic       stream_first_hold;
  logic       stream_last_hold;

  always_comb begin
    stream_phi = '0;
    for (int term = 0; term < TERMS; term++)
      stream_phi = stream_phi | (current[term] & {32{stream_hot[term]}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= 1'b0;
      stream_hot <= '0;
      stream_index <= '0;
      corr_valid <= 1'b0;
      corr_first <= 1'b0;
      corr_last <= 1'b0;
    end else begin
      corr_valid <= stream_active;
      corr_first <= stream_active && stream_first_hold;
      corr_last <= stream_active && stream_last_hold && stream_index == 6'd63;
      if (stream_start) begin
        stream_active <= 1'b1;
        stream_index <= '0;
        stream_hot <= TERMS'(1);
      end else if (stream_active) begin
        stream_index <= stream_index + 6'd1;
        stream_hot <= {stream_hot[TERMS-2:0], 1'b0};
        if (stream_index == 6'd63)
          stream_active <= 1'b0;
      end
    end

    if (stream_start) begin
      stream_first_hold <= stream_first;
      stream_last_hold <= stream_last;
    end

    if (stream_active) begin
      corr_index <= stream_index;
      corr_phi <= stream_phi;
      corr_err <= current_error;
    end
  end

endmodule
