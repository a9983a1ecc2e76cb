// Stream hold checker

module stream_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enabled,
  input  int           stream,
  input  logic         valid,
  input  logic         ready,
  input  logic [127:0] data
);

  logic         valid_sampled = 1'b0;
  logic         ready_sampled = 1'b0;
  logic [127:0] data_sampled;
  bit           waiting = 1'b0;
  logic [127:0] waiting_data;
  bit           fell = 1'b0;
  int unsigned  transfers = 0;
  int           errors = 0;

  always @(negedge rst_n)
    fell = 1'b1;

  always @(negedge clk) begin
    valid_sampled = valid;
    ready_sampled = ready;
    data_sampled  = data;
  end

  // A valid once raised holds with its data until the transfer, unless a reset clears it
  always @(posedge clk) begin
    if (enabled) begin
      if ($isunknown(valid_sampled)) begin
        errors++;
        $display("BENCH ERROR %0.3f ns: valid of stream %0d unknown", $realtime, stream);
      end
      if (waiting && !fell && rst_n) begin
        if (!valid_sampled || data_sampled !== waiting_data) begin
          errors++;
          $display("BENCH ERROR %0.3f ns: stream %0d dropped or changed a waiting word", $realtime, stream);
        end
      end
      if (valid_sampled && ready_sampled)
        transfers++;
      waiting      = valid_sampled && !ready_sampled;
      waiting_data = data_sampled;
    end else begin
      waiting = 1'b0;
    end
    fell = 1'b0;
  end

endmodule
