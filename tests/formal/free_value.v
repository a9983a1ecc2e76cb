// Free values for the proof
module dpd_formal_free (
  output value
);

  assign value = $anyseq;

endmodule

module dpd_formal_fixed (
  output value
);

  assign value = $anyconst;

endmodule
