// Bench clocks

module bench_clocks (
  output logic core_clk,
  output logic smp_a_clk,
  output logic smp_b_clk,
  output logic scan_clk
);

  real period_ns;
  int  core_high_ps;
  int  core_low_ps;

  initial begin
    core_clk  = 1'b0;
    smp_a_clk = 1'b0;
    smp_b_clk = 1'b0;
    scan_clk  = 1'b0;
  end

  // Split the core period into whole picoseconds
  initial begin
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = int'($floor(period_ns * 500.0));
    core_low_ps  = int'($floor(period_ns * 1000.0 + 0.5)) - core_high_ps;
    $display("bench: core_clk period %0d ps, smp_a_clk 1017 ps, smp_b_clk 2034 ps", core_high_ps + core_low_ps);

    // Start the core clock off the sample edges
    #0.311;
    forever begin
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
      #(core_low_ps / 1000.0);
    end
  end

  // Divide smp_b_clk from smp_a_clk so that their rising edges coincide, as from one PLL
  initial begin
    #1.0;
    forever begin
      smp_a_clk = 1'b1;
      smp_b_clk = ~smp_b_clk;
      #0.508;
      smp_a_clk = 1'b0;
      #0.509;
    end
  end

  initial begin
    #2.0;
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

endmodule
