// Correlation accumulate
module dpd_correlation (
  input  logic        clk,
  input  logic        rst,
  input  logic        build_start,
  input  logic        term_valid,
  input  logic [5:0]  term_index,
  input  logic [31:0] term_phi,
  input  logic [35:0] term_err,
  input  logic        term_first,
  input  logic        term_last,
  output logic        corr_done,
  output logic        r_rd_en,
  output logic [5:0]  r_rd_addr,
  input  logic [63:0] r_rd_data,
  output logic        r_wr_en,
  output logic [5:0]  r_wr_addr,
  output logic [63:0] r_wr_data,
  output logic        q_rd_en,
  output logic [5:0]  q_rd_addr,
  input  logic [63:0] q_rd_data,
  output logic        q_wr_en,
  output logic [5:0]  q_wr_addr,
  output logic [63:0] q_wr_data
);

  logic               take_valid;
  logic [5:0]         take_index;
  logic               take_first;
  logic               take_last;
  logic signed [15:0] phi_re;
  logic signed [15:0] phi_im;
  logic signed [17:0] err_re;
  logic signed [17:0] err_im;

  logic               slice_valid;
  logic [5:0]         slice_index;
  logic               slice_first;
  logic               slice_last;
  logic signed [22:0] slice_re_re [0:2];
  logic signed [22:0] slice_im_im [0:2];
  logic signed [22:0] slice_re_im [0:2];
  logic signed [22:0] slice_im_re [0:2];

  logic               pair_valid;
  logic [5:0]         pair_index;
  logic               pair_first;
  logic               pair_last;
  logic signed [23:0] pair_re [0:2];
  logic signed [23:0] pair_im [0:2];

  logic               merge_valid;
  logic [5:0]         merge_index;
  logic               merge_first;
  logic               merge_last;
  logic signed [30:0] merge_re_low;
  logic signed [30:0] merge_im_low;
  logic signed [23:0] merge_re_high;
  logic signed [23:0] merge_im_high;

  logic signed [23:0] full_high [0:1];
  logic signed [30:0] full_low [0:1];

  logic               split_valid;
  logic [5:0]         split_index;
  logic               split_first;
  logic               split_last;
  logic [11:0]        split_low [0:1];
  logic [6:0]         split_high [0:1];
  logic [6:0]         split_top [0:1];
  logic [6:0]         split_tail [0:1];
  logic signed [5:0]  split_residue [0:1];

  logic               round_valid;
  logic [5:0]         round_index;
  logic               round_last;
  logic [24:0]        rounded [0:1];
  logic [63:0]        stored;
  logic [15:0]        residue_sum [0:1];

  logic               carry_valid;
  logic [5:0]         carry_index;
  logic               carry_last;
  logic [16:0]        carry_low [0:1];
  logic [15:0]        carry_stored [0:1];
  logic [8:0]         carry_round [0:1];
  logic [15:0]        carry_residue [0:1];

  logic               total_valid;
  logic [5:0]         total_index;
  logic               total_last;
  logic [32:0]        total [0:1];
  logic [15:0]        total_residue [0:1];

  logic               write_last;

  // take the term next to the multipliers
  always_ff @(posedge clk) begin
    if (rst)
      take_valid <= 1'b0;
    else
      take_valid <= term_valid;
  end

  always_ff @(posedge clk) begin
    take_index <= term_index;
    take_first <= term_first;
    take_last <= term_last;
    phi_re <= term_phi[15:0];
    phi_im <= term_phi[31:16];
    err_re <= term_err[17:0];
    err_im <= term_err[35:18];
  end

  // multiply by three six-bit slices of the error, the top one signed
  always_ff @(posedge clk) begin
    if (rst)
      slice_valid <= 1'b0;
    else
      slice_valid <= take_valid;
  end

  always_ff @(posedge clk) begin
    slice_index <= take_index;
    slice_first <= take_first;
    slice_last <= take_last;
    for (int part = 0; part < 2; part++) begin
      slice_re_re[part] <= 23'(phi_re * signed'({1'b0, err_re[6*part +: 6]}));
      slice_im_im[part] <= 23'(phi_im * signed'({1'b0, err_im[6*part +: 6]}));
      slice_re_im[part] <= 23'(phi_re * signed'({1'b0, err_im[6*part +: 6]}));
      slice_im_re[part] <= 23'(phi_im * signed'({1'b0, err_re[6*part +: 6]}));
    end
    slice_re_re[2] <= 23'(phi_re * signed'(err_re[17:12]));
    slice_im_im[2] <= 23'(phi_im * signed'(err_im[17:12]));
    slice_re_im[2] <= 23'(phi_re * signed'(err_im[17:12]));
    slice_im_re[2] <= 23'(phi_im * signed'(err_re[17:12]));
  end

  // sum the real and imaginary parts of conj(phi) * e slice by slice, with the rounding constant
  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= slice_valid;
  end

  always_ff @(posedge clk) begin
    pair_index <= slice_index;
    pair_first <= slice_first;
    pair_last <= slice_last;
    for (int part = 0; part < 3; part++) begin
      pair_re[part] <= 24'(slice_re_re[part]) + 24'(slice_im_im[part]) + ((part == 0) ? 24'sd16 : 24'sd0);
      pair_im[part] <= 24'(slice_re_im[part]) - 24'(slice_im_re[part]) + ((part == 0) ? 24'sd16 : 24'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      merge_valid <= 1'b0;
    else
      merge_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    merge_index <= pair_index;
    merge_first <= pair_first;
    merge_last <= pair_last;
    merge_re_low <= (31'(pair_re[1]) <<< 6) + 31'(pair_re[0]);
    merge_im_low <= (31'(pair_im[1]) <<< 6) + 31'(pair_im[0]);
    merge_re_high <= pair_re[2];
    merge_im_high <= pair_im[2];
  end

  // read the stored entry, which returns as the rounding finishes
  assign r_rd_en = merge_valid;
  assign r_rd_addr = merge_index;
  assign q_rd_en = merge_valid;
  assign q_rd_addr = merge_index;

  // Round conj(phi) * e by 2^5, a tie to even, so that the rounding adds no bias to the correlation.
  // The q file sums what the rounding removes, so that CG starts from the exact correlation, which
  // lies in the Gram matrix's range.
  // The wide adds are split over two stages each.
  assign full_high[0] = merge_re_high;
  assign full_high[1] = merge_im_high;
  assign full_low[0] = merge_re_low;
  assign full_low[1] = merge_im_low;

  always_ff @(posedge clk) begin
    if (rst)
      split_valid <= 1'b0;
    else
      split_valid <= merge_valid;
  end

  always_ff @(posedge clk) begin
    split_index <= merge_index;
    split_first <= merge_first;
    split_last <= merge_last;
    for (int part = 0; part < 2; part++) begin
      split_low[part] <= {1'b0, full_high[part][10:0]} + {1'b0, full_low[part][22:12]};
      split_high[part] <= full_high[part][17:11];
      split_top[part] <= full_low[part][29:23];
      split_tail[part] <= {full_low[part][11:6], full_low[part][5] && (full_low[part][4:0] != 5'd0)};
      split_residue[part] <= (full_low[part][4:0] != 5'd0) ? signed'({1'b0, full_low[part][4:0]}) - 6'sd16
                             : (full_low[part][5] ? 6'sd16 : -6'sd16);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      round_valid <= 1'b0;
    else
      round_valid <= split_valid;
  end

  // the first sample adds to zero
  always_ff @(posedge clk) begin
    round_index <= split_index;
    round_last <= split_last;
    for (int part = 0; part < 2; part++)
      rounded[part] <= {split_high[part] + split_top[part] + 7'(split_low[part][11]),
                        split_low[part][10:0], split_tail[part]};
    stored <= split_first ? 64'd0 : r_rd_data;
    for (int part = 0; part < 2; part++)
      residue_sum[part] <= (split_first ? 16'd0 : q_rd_data[32*part +: 16]) + 16'(split_residue[part]);
  end

  // add the low halves, then the high halves and the carry, then saturate to 32 bits
  always_ff @(posedge clk) begin
    if (rst)
      carry_valid <= 1'b0;
    else
      carry_valid <= round_valid;
  end

  always_ff @(posedge clk) begin
    carry_index <= round_index;
    carry_last <= round_last;
    for (int part = 0; part < 2; part++) begin
      carry_low[part] <= {1'b0, stored[32*part +: 16]} + {1'b0, rounded[part][15:0]};
      carry_stored[part] <= stored[32*part+16 +: 16];
      carry_round[part] <= rounded[part][24:16];
      carry_residue[part] <= residue_sum[part];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      total_valid <= 1'b0;
    else
      total_valid <= carry_valid;
  end

  always_ff @(posedge clk) begin
    total_index <= carry_index;
    total_last <= carry_last;
    for (int part = 0; part < 2; part++) begin
      total[part] <= {17'(signed'(carry_stored[part])) + 17'(signed'(carry_round[part]))
                      + 17'(carry_low[part][16]), carry_low[part][15:0]};
      total_residue[part] <= carry_residue[part];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_wr_en <= 1'b0;
      write_last <= 1'b0;
    end
    else begin
      r_wr_en <= total_valid;
      write_last <= total_valid && total_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      q_wr_en <= 1'b0;
    else
      q_wr_en <= total_valid;
  end

  always_ff @(posedge clk) begin
    q_wr_addr <= total_index;
    for (int part = 0; part < 2; part++)
      q_wr_data[32*part +: 32] <= 32'(signed'(total_residue[part]));
  end

  always_ff @(posedge clk) begin
    r_wr_addr <= total_index;
    for (int part = 0; part < 2; part++) begin
      if (total[part][32] != total[part][31])
        r_wr_data[32*part +: 32] <= total[part][32] ? 32'h80000000 : 32'h7fffffff;
      else
        r_wr_data[32*part +: 32] <= total[part][31:0];
    end
  end

  // complete from the cycle after the last write until the next build
  always_ff @(posedge clk) begin
    if (rst || build_start)
      corr_done <= 1'b0;
    else if (write_last)
      corr_done <= 1'b1;
  end

endmodule
