// Coefficient write stream
module dpd_coef_sender (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  output logic        busy,
  output logic        done,

  output logic        x_rd_en,
  output logic [5:0]  x_rd_addr,
  input  logic [63:0] x_rd_data,

  output logic [5:0]  m_coef_addr,
  output logic [63:0] m_coef_data,
  output logic        m_coef_last,
  output logic        m_coef_valid,
  input  logic        m_coef_ready
);

  logic        more;
  logic [5:0]  next_addr;
  logic        arriving;
  logic [5:0]  arriving_addr;
  logic        out_valid;
  logic [1:0]  spare_valid;
  logic [5:0]  spare_addr [2];
  logic [63:0] spare_data [2];
  logic        pop;
  logic        out_free;
  logic [2:0]  held;
  logic        issue;
  logic        issue_free;
  logic        issue_on_pop;
  logic [5:0]  following_addr;
  logic        last_issue;

  // Gate the pin valid after its register, so that it falls at the edge that applies the reset.
  assign m_coef_valid = out_valid && !rst;
  assign pop = m_coef_valid && m_coef_ready;
  assign out_free = !out_valid || pop;

  // Read ahead only while every word in flight still has a place. A read lands two edges after it
  // is issued, in the pin register or in one of two spare registers.
  assign held = {2'd0, out_valid} + {2'd0, spare_valid[0]} + {2'd0, spare_valid[1]} + {2'd0, x_rd_en} + {2'd0, arriving};
  assign issue_free = more && (held <= 3'd2);
  assign issue_on_pop = more && (held == 3'd3) && out_valid && !rst;

  // finish the issue with the ready pin alone
  assign issue = issue_free || (issue_on_pop && m_coef_ready);

  assign following_addr = next_addr + 6'd1;
  assign last_issue = next_addr == 6'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      more <= 1'b0;
      next_addr <= 6'd0;
      x_rd_en <= 1'b0;
      arriving <= 1'b0;
      done <= 1'b0;
    end else begin
      x_rd_en <= issue;
      arriving <= x_rd_en;
      done <= pop && m_coef_last;
      if (start) begin
        busy <= 1'b1;
        more <= 1'b1;
        next_addr <= 6'd0;
      end else begin
        if (issue) begin
          next_addr <= following_addr;
          if (last_issue) begin
            more <= 1'b0;
          end
        end
        if (pop && m_coef_last) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      x_rd_addr <= next_addr;
    end
    arriving_addr <= x_rd_addr;
  end

  // fill the pin register, from the spares first
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 2'b00;
    end else if (out_free) begin
      if (spare_valid[0]) begin
        out_valid <= 1'b1;
        spare_valid[0] <= spare_valid[1] || arriving;
        spare_valid[1] <= spare_valid[1] && arriving;
      end else begin
        out_valid <= arriving;
      end
    end else if (arriving) begin
      if (spare_valid[0]) begin
        spare_valid[1] <= 1'b1;
      end else begin
        spare_valid[0] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid[0]) begin
        m_coef_addr <= spare_addr[0];
        m_coef_last <= spare_addr[0] == 6'd63;
        m_coef_data <= spare_data[0];
        spare_addr[0] <= spare_valid[1] ? spare_addr[1] : arriving_addr;
        spare_data[0] <= spare_valid[1] ? spare_data[1] : x_rd_data;
        spare_addr[1] <= arriving_addr;
        spare_data[1] <= x_rd_data;
      end else begin
        m_coef_addr <= arriving_addr;
        m_coef_last <= arriving_addr == 6'd63;
        m_coef_data <= x_rd_data;
      end
    end else if (arriving) begin
      if (spare_valid[0]) begin
        spare_addr[1] <= arriving_addr;
        spare_data[1] <= x_rd_data;
      end else begin
        spare_addr[0] <= arriving_addr;
        spare_data[0] <= x_rd_data;
      end
    end
  end

endmodule
