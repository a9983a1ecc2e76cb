// Row result drain
module dpd_row_drain
  import dpd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        group_end,
  input  logic [6:0]                  group_base,
  input  logic [LANES-1:0][ACC_W-1:0] hold_re,
  input  logic [LANES-1:0][ACC_W-1:0] hold_im,
  input  logic [LANES-1:0][63:0]      hold_pf,
  output logic                        row_valid,
  output logic [5:0]                  row_i,
  output logic [ACC_W-1:0]            row_acc_re,
  output logic [ACC_W-1:0]            row_acc_im,
  output logic [63:0]                 row_pf
);

  logic       active;
  logic [2:0] index;
  logic [2:0] last_index;
  logic [5:0] base;
  logic [6:0] remaining;

  // Rows in this group, fewer in the last one
  assign remaining = 7'(TERMS) - group_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      index <= '0;
      row_valid <= 1'b0;
    end else begin
      row_valid <= active;
      if (group_end) begin
        active <= 1'b1;
        index <= '0;
      end else if (active) begin
        index <= index + 3'd1;
        if (index == last_index)
          active <= 1'b0;
      end
    end

    if (group_end) begin
      base <= group_base[5:0];
      last_index <= remaining < 7'(LANES) ? 3'(remaining - 7'd1) : 3'(LANES - 1);
    end
  end

  // One held row a cycle, in increasing row order
  always_ff @(posedge clk) begin
    if (active) begin
      row_i <= base + 6'(index);
      row_acc_re <= '0;
      row_acc_im <= '0;
      row_pf <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(index) == lane) begin
          row_acc_re <= hold_re[lane];
          row_acc_im <= hold_im[lane];
          row_pf <= hold_pf[lane];
        end
      end
    end
  end

endmodule
