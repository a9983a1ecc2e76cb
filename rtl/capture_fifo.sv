// Asynchronous capture FIFO
module dpd_capture_fifo #(
  parameter int WIDTH = 128,
  parameter int ADDR_W = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_W:0] wr_binary;
  logic [ADDR_W:0] wr_gray;
  logic [ADDR_W:0] wr_binary_next;
  logic [ADDR_W:0] rd_gray_seen;

  logic [ADDR_W:0] rd_binary;
  logic [ADDR_W:0] rd_gray;
  logic [ADDR_W:0] rd_binary_next;
  logic [ADDR_W:0] wr_gray_seen;

  // write side
  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_binary[ADDR_W-1:0]] <= wr_data;
    end
  end

  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  assign wr_full = wr_gray == {~rd_gray_seen[ADDR_W:ADDR_W-1], rd_gray_seen[ADDR_W-2:0]};

  // read side
  assign rd_data = storage[rd_binary[ADDR_W-1:0]];
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_empty = rd_gray == wr_gray_seen;

  // cross the Gray pointers
  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_pointer
    dpd_sync2 u_wr_sync (
      .clk (rd_clk),
      .d   (wr_gray[bit_index]),
      .q   (wr_gray_seen[bit_index])
    );

    dpd_sync2 u_rd_sync (
      .clk (wr_clk),
      .d   (rd_gray[bit_index]),
      .q   (rd_gray_seen[bit_index])
    );
  end

endmodule
