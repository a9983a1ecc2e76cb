// Gram store
module dpd_gram_store
  import dpd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic [GRAM_BANKS-1:0]      build_read,
  input  logic [GRAM_BANKS-1:0][7:0] build_addr,
  input  logic [GRAM_BANKS-1:0][2:0] build_lane,
  input  logic                       build_first,
  input  logic [LANES-1:0][22:0]     lane_re,
  input  logic [LANES-1:0][22:0]     lane_im,

  input  logic                       column_valid,
  input  logic [5:0]                 column_j,
  input  logic [6:0]                 column_base,

  output logic [LANES-1:0]           product_valid,
  output logic [LANES-1:0]           product_conj,
  output logic [LANES-1:0]           product_own,
  output logic [LANES-1:0][63:0]     product_entry
);

  // Banks, every input and output registered here
  logic [GRAM_BANKS-1:0]        ram_ce;
  logic [GRAM_BANKS-1:0]        ram_we;
  logic [GRAM_BANKS-1:0][7:0]   ram_addr;
  logic [GRAM_BANKS-1:0][127:0] ram_wdata;
  logic [GRAM_BANKS-1:0][127:0] ram_rdata;
  logic [GRAM_BANKS-1:0][127:0] read_word;

  dpd_sram_256x128 u_bank_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  dpd_sram_256x128 u_bank_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  dpd_sram_256x128 u_bank_2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  dpd_sram_256x128 u_bank_3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  dpd_sram_256x128 u_bank_4 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[4]),
    .wdata (ram_wdata[4]),
    .rdata (ram_rdata[4])
  );

  dpd_sram_256x128 u_bank_5 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[5]),
    .wdata (ram_wdata[5]),
    .rdata (ram_rdata[5])
  );

  dpd_sram_256x128 u_bank_6 (
    .clk   (clk),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[6]),
    .wdata (ram_wdata[6]),
    .rdata (ram_rdata[6])
  );

  dpd_sram_256x128 u_bank_7 (
    .clk   (clk),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[7]),
    .wdata (ram_wdata[7]),
    .rdata (ram_rdata[7])
  );

  // Product addressing: row i at column j reads the word of (min, max)
  logic [LANES-1:0]      lane_ok;
  logic [LANES-1:0]      lane_own;
  logic [LANES-1:0]      lane_conj;
  logic [LANES-1:0]      lane_half;
  logic [LANES-1:0]      lane_field;
  logic [LANES-1:0][2:0] lane_bank;
  logic [LANES-1:0][7:0] lane_addr;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address
    logic [6:0] row;
    logic [5:0] low;
    logic [5:0] high;
    logic [4:0] word_column;

    assign row = column_base + 7'(lane);
    assign lane_ok[lane] = column_valid && row < 7'(TERMS);
    assign lane_own[lane] = row[5:0] == column_j;
    assign lane_conj[lane] = row[5:0] > column_j;
    assign low = lane_own[lane] ? {row[5:1], 1'b0} : lane_conj[lane] ? column_j : row[5:0];
    assign high = lane_conj[lane] ? row[5:0] : column_j;
    assign word_column = lane_own[lane] ? row[5:1] : high[5:1];
    assign lane_bank[lane] = low[2:0] + word_column[2:0];
    assign lane_addr[lane] = {low, word_column[4:3]};
    assign lane_half[lane] = !lane_own[lane] && high[0];
    assign lane_field[lane] = row[0];
  end

  // Lanes that need one word share its read
  logic [GRAM_BANKS-1:0]      product_read;
  logic [GRAM_BANKS-1:0][7:0] product_addr;

  always_comb begin
    product_read = '0;
    product_addr = '0;
    for (int bank = 0; bank < GRAM_BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_ok[lane] && int'(lane_bank[lane]) == bank) begin
          product_read[bank] = 1'b1;
          product_addr[bank] = product_addr[bank] | lane_addr[lane];
        end
      end
    end
  end

  // Build read-modify-write: read, two product entries, add, write
  for (genvar bank = 0; bank < GRAM_BANKS; bank++) begin : g_bank
    logic        stage1_valid;
    logic        stage2_valid;
    logic        stage3_valid;
    logic [7:0]  stage1_addr;
    logic [7:0]  stage2_addr;
    logic [7:0]  stage3_addr;
    logic [2:0]  stage1_lane;
    logic [2:0]  stage2_lane;
    logic        stage1_first;
    logic        stage2_first;
    logic        stage3_first;
    logic        read_done;
    logic [2:0]  source;
    logic [45:0] source_word;
    logic [45:0] entry0;
    logic [45:0] entry1;
    logic [3:0][31:0] total;

    assign source = stage1_valid ? stage1_lane : stage2_lane;

    always_comb begin
      source_word = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(source) == lane)
          source_word = {lane_im[lane], lane_re[lane]};
      end
    end

    for (genvar part = 0; part < 4; part++) begin : g_add
      logic [22:0] increment;
      logic [32:0] wide;

      if (part < 2) begin : g_entry0
        assign increment = entry0[23*part +: 23];
      end else begin : g_entry1
        assign increment = entry1[23*(part-2) +: 23];
      end

      // Select the first sample after the adder, so the flag stays off the carry path
      assign wide = 33'(signed'(read_word[bank][32*part +: 32])) + 33'(signed'(increment));
      assign total[part] = stage3_first ? 32'(signed'(increment))
                         : wide[32] == wide[31] ? wide[31:0] : {wide[32], {31{!wide[32]}}};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
        stage3_valid <= 1'b0;
        read_done <= 1'b0;
        ram_ce[bank] <= 1'b0;
        ram_we[bank] <= 1'b0;
      end else begin
        stage1_valid <= build_read[bank];
        stage2_valid <= stage1_valid;
        stage3_valid <= stage2_valid;
        read_done <= ram_ce[bank] && !ram_we[bank];
        ram_ce[bank] <= stage3_valid || build_read[bank] || product_read[bank];
        ram_we[bank] <= stage3_valid;
      end

      stage1_addr <= build_addr[bank];
      stage1_lane <= build_lane[bank];
      stage1_first <= build_first;
      stage2_addr <= stage1_addr;
      stage2_lane <= stage1_lane;
      stage2_first <= stage1_first;
      stage3_addr <= stage2_addr;
      stage3_first <= stage2_first;

      if (stage3_valid)
        ram_addr[bank] <= stage3_addr;
      else if (build_read[bank])
        ram_addr[bank] <= build_addr[bank];
      else
        ram_addr[bank] <= product_addr[bank];

      if (stage3_valid)
        ram_wdata[bank] <= total;
      if (read_done)
        read_word[bank] <= ram_rdata[bank];
      if (stage1_valid)
        entry0 <= source_word;
      if (stage2_valid)
        entry1 <= source_word;
    end
  end

  // Product read select, three cycles after the address
  logic [2:0][LANES-1:0]      pipe_ok;
  logic [2:0][LANES-1:0]      pipe_own;
  logic [2:0][LANES-1:0]      pipe_conj;
  logic [2:0][LANES-1:0]      pipe_half;
  logic [2:0][LANES-1:0]      pipe_field;
  logic [2:0][LANES-1:0][2:0] pipe_bank;

  always_ff @(posedge clk) begin
    if (rst)
      pipe_ok <= '0;
    else
      pipe_ok <= {pipe_ok[1:0], lane_ok};
    pipe_own <= {pipe_own[1:0], lane_own};
    pipe_conj <= {pipe_conj[1:0], lane_conj};
    pipe_half <= {pipe_half[1:0], lane_half};
    pipe_field <= {pipe_field[1:0], lane_field};
    pipe_bank <= {pipe_bank[1:0], lane_bank};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [127:0] word;
    logic [63:0]  entry;

    assign word = read_word[pipe_bank[2][lane]];
    assign entry = pipe_half[2][lane] ? word[127:64] : word[63:0];

    // The diagonal is real: the even row takes the low field, the odd row the high one
    assign product_entry[lane] = !pipe_own[2][lane] ? entry
                               : pipe_field[2][lane] ? {32'd0, entry[63:32]}
                               : {32'd0, entry[31:0]};
    assign product_valid[lane] = pipe_ok[2][lane];
    assign product_conj[lane] = pipe_conj[2][lane];
    assign product_own[lane] = pipe_own[2][lane];
  end

endmodule
