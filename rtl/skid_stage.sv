// Skid buffer stage
module dpd_skid_stage #(
  parameter int WIDTH = 128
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             skid_next;

  assign in_fire = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign empty = !out_valid && !skid_valid;

  // refill the output register from the skid register first
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && in_fire) begin
      skid_data <= in_data;
    end
  end

  assign skid_next = main_free ? 1'b0 : (skid_valid || in_fire);

  // registered ready, low while the skid register is full or the stage is blocked
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= !block;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || in_fire;
      end
      skid_valid <= skid_next;
      in_ready <= !skid_next && !block;
    end
  end

endmodule
