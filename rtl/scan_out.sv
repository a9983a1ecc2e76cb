// Scan output gates
module dpd_scan_out (
  input  logic        scan_en,
  input  logic [15:0] chain_tail,
  output logic [15:0] scan_out
);

  for (genvar chain = 0; chain < 16; chain++) begin : g_chain
    AND2x2_ASAP7_75t_R u_and (
      .A (scan_en),
      .B (chain_tail[chain]),
      .Y (scan_out[chain])
    );
  end

endmodule
