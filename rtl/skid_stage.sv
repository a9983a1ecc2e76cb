// Skid buffer stage
module dpd_skid_stage #(
  parameter int WIDTH = 128,
  parameter int SLICES = 1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             block,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             empty
);

  localparam int SLICE = WIDTH / SLICES;

  logic              skid_valid;
  logic [WIDTH-1:0]  skid_data;
  logic [WIDTH-1:0]  fresh_data;
  logic [SLICES-1:0] out_empty;
  logic [SLICES-1:0] slice_load;
  logic              in_fire;
  logic              main_free;
  logic              skid_next;
  logic              out_next;

  assign in_fire = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign empty = !out_valid && !skid_valid;

  // refill the output register from the skid register first
  assign fresh_data = skid_valid ? skid_data : in_data;

  // Load each slice of the output register on out_ready or on its own copy of the empty flag.
  // The copies keep out_ready to one gate ahead of a small enable tree per slice, which matters
  // when out_ready comes straight from a pin.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    assign slice_load[slice] = out_ready || out_empty[slice];

    always_ff @(posedge clk) begin
      if (slice_load[slice]) begin
        out_data[slice*SLICE +: SLICE] <= fresh_data[slice*SLICE +: SLICE];
      end
    end
  end

  // An empty skid register follows the input, so its load needs no ready.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  assign skid_next = main_free ? 1'b0 : (skid_valid || in_fire);
  assign out_next = main_free ? (skid_valid || in_fire) : out_valid;

  // registered ready, low while the skid register is full or the stage is blocked
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_empty <= '1;
      skid_valid <= 1'b0;
      in_ready <= !block;
    end else begin
      out_valid <= out_next;
      out_empty <= {SLICES{!out_next}};
      skid_valid <= skid_next;
      in_ready <= !skid_next && !block;
    end
  end

endmodule
