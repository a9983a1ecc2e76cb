// Reference pass-through
module dpd_passthrough (
  input  logic         clk,
  input  logic         smp_rst,
  input  logic         core_rst_smp,

  input  logic [127:0] s_ref_tdata,
  input  logic         s_ref_tvalid,
  output logic         s_ref_tready,

  output logic [127:0] m_ref_tdata,
  output logic         m_ref_tvalid,
  input  logic         m_ref_tready,

  input  logic         hold,
  output logic         smp_hold,
  output logic         drained,

  output logic         tap_valid,
  output logic [127:0] tap_data
);

  localparam int STAGES = 5;

  logic [STAGES-1:0]         stage_valid;
  logic [STAGES-1:0][127:0]  stage_data;
  logic [STAGES-1:1]         stage_ready;
  logic [STAGES-1:0]         stage_empty;
  logic                      input_open;
  logic                      west_ready;
  logic                      east_valid;
  logic                      east_ready;

  // take the switch hold into the sample domain
  dpd_sync2 u_hold_sync (
    .clk (clk),
    .d   (hold),
    .q   (smp_hold)
  );

  // Gate the west ready and the east valid after their registers, so that both fall at the edge
  // that applies the reset.
  assign input_open = !smp_rst && !core_rst_smp;
  assign s_ref_tready = west_ready && input_open;
  assign m_ref_tvalid = east_valid && !smp_rst;

  // Take the east ready straight from the pin. The stage registers are reset anyway, and the
  // gated m_ref_tvalid keeps a transfer from completing during the reset.
  assign east_ready = m_ref_tready;

  // west pins
  dpd_skid_stage #(
    .WIDTH (128)
  ) u_stage_0 (
    .clk       (clk),
    .rst       (smp_rst),
    .in_valid  (s_ref_tvalid && input_open),
    .in_data   (s_ref_tdata),
    .in_ready  (west_ready),
    .block     (smp_hold),
    .out_valid (stage_valid[0]),
    .out_data  (stage_data[0]),
    .out_ready (stage_ready[1]),
    .empty     (stage_empty[0])
  );

  // channel stages
  dpd_skid_stage #(
    .WIDTH (128)
  ) u_stage_1 (
    .clk       (clk),
    .rst       (smp_rst),
    .in_valid  (stage_valid[0]),
    .in_data   (stage_data[0]),
    .in_ready  (stage_ready[1]),
    .block     (1'b0),
    .out_valid (stage_valid[1]),
    .out_data  (stage_data[1]),
    .out_ready (stage_ready[2]),
    .empty     (stage_empty[1])
  );

  dpd_skid_stage #(
    .WIDTH (128)
  ) u_stage_2 (
    .clk       (clk),
    .rst       (smp_rst),
    .in_valid  (stage_valid[1]),
    .in_data   (stage_data[1]),
    .in_ready  (stage_ready[2]),
    .block     (1'b0),
    .out_valid (stage_valid[2]),
    .out_data  (stage_data[2]),
    .out_ready (stage_ready[3]),
    .empty     (stage_empty[2])
  );

  dpd_skid_stage #(
    .WIDTH (128)
  ) u_stage_3 (
    .clk       (clk),
    .rst       (smp_rst),
    .in_valid  (stage_valid[2]),
    .in_data   (stage_data[2]),
    .in_ready  (stage_ready[3]),
    .block     (1'b0),
    .out_valid (stage_valid[3]),
    .out_data  (stage_data[3]),
    .out_ready (stage_ready[4]),
    .empty     (stage_empty[3])
  );

  // east pins, with an enable tree per byte
  dpd_skid_stage #(
    .WIDTH  (128),
    .SLICES (16)
  ) u_stage_4 (
    .clk       (clk),
    .rst       (smp_rst),
    .in_valid  (stage_valid[3]),
    .in_data   (stage_data[3]),
    .in_ready  (stage_ready[4]),
    .block     (1'b0),
    .out_valid (stage_valid[4]),
    .out_data  (stage_data[4]),
    .out_ready (east_ready),
    .empty     (stage_empty[4])
  );

  assign east_valid = stage_valid[4];
  assign m_ref_tdata = stage_data[4];

  // copy every accepted beat to the capture
  always_ff @(posedge clk) begin
    tap_data <= s_ref_tdata;
  end

  always_ff @(posedge clk) begin
    if (smp_rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= s_ref_tvalid && s_ref_tready;
    end
  end

  // report an empty pipeline once the hold has closed the west ready
  always_ff @(posedge clk) begin
    if (smp_rst) begin
      drained <= 1'b0;
    end else begin
      drained <= smp_hold && !west_ready && (&stage_empty);
    end
  end

endmodule
