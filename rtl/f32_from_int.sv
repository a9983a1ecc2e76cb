// Integer to F32 conversion
module dpd_f32_from_int #(
  parameter int WIDTH = 58
) (
  input  logic              clk,
  input  logic [WIDTH-1:0]  value,
  input  logic signed [11:0] scale,
  output logic [31:0]       result
);

  localparam int POS_W = $clog2(WIDTH);

  logic [WIDTH-1:0]   magnitude_next;

  logic               conv_sign;
  logic [WIDTH-1:0]   conv_magnitude;
  logic signed [13:0] conv_bias;

  logic [POS_W-1:0]   lead_position;
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0]   normalized;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [13:0] result_exp;

  // take the magnitude, the most negative value included
  assign magnitude_next = value[WIDTH-1] ? (~value + 1'b1) : value;

  always_ff @(posedge clk) begin
    conv_sign <= value[WIDTH-1];
    conv_magnitude <= magnitude_next;
    conv_bias <= 14'(scale) + 14'sd127;
  end

  // find the leading one
  always_comb begin
    lead_position = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (conv_magnitude[bit_index])
        lead_position = POS_W'(bit_index);
    end
  end

  // truncate to 24 significant bits
  assign normalized = conv_magnitude << (POS_W'(WIDTH - 1) - lead_position);
  assign result_exp = 14'(lead_position) + conv_bias;

  // pack
  always_ff @(posedge clk) begin
    if (conv_magnitude == '0 || result_exp <= 14'sd0)
      result <= 32'd0;
    else if (result_exp >= 14'sd256)
      result <= {conv_sign, 31'h7fffffff};
    else
      result <= {conv_sign, result_exp[7:0], normalized[WIDTH-2 -: 23]};
  end

endmodule
