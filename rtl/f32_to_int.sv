// F32 to integer conversion
module dpd_f32_to_int #(
  parameter int WIDTH = 32
) (
  input  logic [31:0]        a,
  input  logic signed [11:0] scale,
  output logic [WIDTH-1:0]   result
);

  localparam int LEFT = (WIDTH > 25) ? WIDTH - 25 : 0;
  localparam int BASE_W = 24 + LEFT;

  logic signed [13:0] shift;
  logic signed [13:0] right_shift;
  logic [BASE_W-1:0]  base;
  // verilator lint_off UNUSEDSIGNAL
  logic [BASE_W-1:0]  shifted;
  // verilator lint_on UNUSEDSIGNAL
  logic [WIDTH-2:0]   magnitude;

  // value is M * 2^shift, and it overflows exactly when shift >= WIDTH - 24
  assign shift = 14'({6'd0, a[30:23]}) - 14'sd150 - 14'(scale);
  assign right_shift = 14'(LEFT) - shift;
  assign base = BASE_W'({1'b1, a[22:0]}) << LEFT;
  assign shifted = (right_shift >= 14'(BASE_W)) ? '0 : base >> right_shift[$clog2(BASE_W):0];

  always_comb begin
    if (a[30:23] == 8'd0)
      magnitude = '0;
    else if (shift >= 14'(WIDTH - 24))
      magnitude = '1;
    else
      magnitude = shifted[WIDTH-2:0];
  end

  assign result = a[31] ? -{1'b0, magnitude} : {1'b0, magnitude};

endmodule
