// Four-state reset testbench
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real POWER_UP_RESET_NS = 20.0;
  localparam real MINIMUM_RESET_NS = 10.0;
  localparam int  RELEASE_EDGES = 3;
  localparam int  CHECK_CYCLES = 600;
  localparam int  CORE_HIGH_PS = 426;
  localparam int  CORE_LOW_PS = 425;
  localparam logic [63:0] ONE = 64'h0000_0000_0100_0000;
  localparam logic [7:0] READY_EVENT = 8'h94;

  logic         core_clk = 1'b0;
  logic         smp_a_clk = 1'b0;
  logic         smp_b_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         smp_rst_n = 1'bx;

  // idle neighbours, functional mode
  logic [127:0] s_ref_tdata = '0;
  logic         s_ref_tvalid = 1'b0;
  logic [31:0]  s_obs_tdata = '0;
  logic         s_obs_tvalid = 1'b0;
  logic         m_ref_tready = 1'b1;
  logic         m_coef_ready = 1'b1;
  logic [31:0]  s_cfg_data = '0;
  logic         s_cfg_valid = 1'b0;
`ifdef FLOAT_INPUT
  // Leave m_cfg_ready floating, so that an unknown reaches the controls through the design
  logic         m_cfg_ready = 1'bz;
`else
  logic         m_cfg_ready = 1'b1;
`endif
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          s_ref_tready;
  wire          s_obs_tready;
  wire [127:0]  m_ref_tdata;
  wire          m_ref_tvalid;
  wire [5:0]    m_coef_addr;
  wire [63:0]   m_coef_data;
  wire          m_coef_last;
  wire          m_coef_valid;
  wire          s_cfg_ready;
  wire [31:0]   m_cfg_data;
  wire          m_cfg_valid;
  wire [15:0]   scan_out;

  dpd_estimator dut (
    .s_ref_tdata  (s_ref_tdata),
    .s_ref_tvalid (s_ref_tvalid),
    .s_ref_tready (s_ref_tready),
    .s_obs_tdata  (s_obs_tdata),
    .s_obs_tvalid (s_obs_tvalid),
    .s_obs_tready (s_obs_tready),
    .m_ref_tdata  (m_ref_tdata),
    .m_ref_tvalid (m_ref_tvalid),
    .m_ref_tready (m_ref_tready),
    .m_coef_addr  (m_coef_addr),
    .m_coef_data  (m_coef_data),
    .m_coef_last  (m_coef_last),
    .m_coef_valid (m_coef_valid),
    .m_coef_ready (m_coef_ready),
    .s_cfg_data   (s_cfg_data),
    .s_cfg_valid  (s_cfg_valid),
`ifdef FLOAT_OUTPUT
    // Leave s_cfg_ready open, so that the check must see it float
    .s_cfg_ready  (),
`else
    .s_cfg_ready  (s_cfg_ready),
`endif
    .m_cfg_data   (m_cfg_data),
    .m_cfg_valid  (m_cfg_valid),
    .m_cfg_ready  (m_cfg_ready),
    .core_clk     (core_clk),
    .smp_a_clk    (smp_a_clk),
    .smp_b_clk    (smp_b_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .smp_rst_n    (smp_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  initial begin
    #0.311;
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH_PS / 1000.0);
      core_clk = 1'b0;
      #(CORE_LOW_PS / 1000.0);
    end
  end

  // divide smp_b_clk from smp_a_clk, as from one PLL
  initial begin
    #0.5;
    forever begin
      smp_a_clk = 1'b1;
      smp_b_clk = !smp_b_clk;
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

  // Control outputs of each domain
  wire [2:0] core_controls = {s_cfg_ready, m_cfg_valid, m_coef_valid};
  wire [2:0] sample_controls = {s_ref_tready, s_obs_tready, m_ref_tvalid};

  bit core_checking = 1'b0;
  bit sample_checking = 1'b0;
  int errors = 0;
  int core_changes = 0;
  int sample_changes = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $error("reset: FAIL %0.3f ns %s", $realtime, message);
  endtask

  function automatic string core_text();
    return $sformatf("s_cfg_ready %b m_cfg_valid %b m_coef_valid %b", s_cfg_ready, m_cfg_valid, m_coef_valid);
  endfunction

  function automatic string sample_text();
    return $sformatf("s_ref_tready %b s_obs_tready %b m_ref_tvalid %b scan_out %h",
                     s_ref_tready, s_obs_tready, m_ref_tvalid, scan_out);
  endfunction

  // Note when each domain's controls last became known
  realtime core_known_since = -1.0;
  realtime sample_known_since = -1.0;

  always @(core_controls) begin
    if ($isunknown(core_controls))
      core_known_since = -1.0;
    else if (core_known_since < 0.0)
      core_known_since = $realtime;
  end

  always @(sample_controls or scan_out) begin
    if ($isunknown(sample_controls) || $isunknown(scan_out))
      sample_known_since = -1.0;
    else if (sample_known_since < 0.0)
      sample_known_since = $realtime;
  end

  // Check the controls at the start of each window and at every change after it
  always @(core_controls or core_checking) begin
    if (core_checking) begin
      core_changes++;
      if ($isunknown(core_controls))
        fail($sformatf("core control unknown: %s", core_text()));
    end
  end

  always @(sample_controls or scan_out or sample_checking) begin
    if (sample_checking) begin
      sample_changes++;
      if ($isunknown(sample_controls) || $isunknown(scan_out))
        fail($sformatf("sample or scan control unknown: %s", sample_text()));
      if (m_ref_tvalid === 1'b1)
        fail("m_ref_tvalid high with no beat sent");
      if (scan_out !== 16'h0000)
        fail($sformatf("scan_out %h with scan_en low", scan_out));
    end
  end

  // Check the identity stream and the READY event word by word
  int coef_words = 0;
  int events = 0;
  bit ready_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_checking && m_coef_valid === 1'b1 && m_coef_ready) begin
      if ($isunknown({m_coef_addr, m_coef_data, m_coef_last}))
        fail($sformatf("coefficient word %0d unknown: addr %h data %h last %b",
                       coef_words, m_coef_addr, m_coef_data, m_coef_last));
      else if (coef_words < 64) begin
        if (m_coef_addr != 6'(coef_words))
          fail($sformatf("coefficient word %0d at address %0d", coef_words, m_coef_addr));
        if (m_coef_data != ((coef_words % 12 == 0 && coef_words < 48) ? ONE : 64'd0))
          fail($sformatf("identity entry %0d is %h", coef_words, m_coef_data));
        if (m_coef_last != (coef_words == 63))
          fail($sformatf("m_coef_last %b at word %0d", m_coef_last, coef_words));
      end
      coef_words++;
    end
    if (core_checking && m_cfg_valid === 1'b1 && m_cfg_ready) begin
      events++;
      if ($isunknown(m_cfg_data))
        fail($sformatf("configuration word unknown: %h", m_cfg_data));
      else if (m_cfg_data[31:24] == READY_EVENT && coef_words == 64)
        ready_seen = 1'b1;
      else
        fail($sformatf("unexpected configuration word %h after %0d coefficient words", m_cfg_data, coef_words));
    end
  end

  function automatic string since(input realtime moment);
    return moment < 0.0 ? "not known" : $sformatf("known since %0.3f ns", moment);
  endfunction

  // Watch the controls for the check length, then require the identity stream and READY
  task automatic watch(input string when);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 200 == 0)
        $display("reset: %0d core cycles after release, %0d coefficient words, %0d configuration words",
                 cycle, coef_words, events);
    end
    if (coef_words != 64)
      fail($sformatf("%0d coefficient words after %s, expected the 64 of the identity vector", coef_words, when));
    if (!ready_seen)
      fail($sformatf("no READY event after the identity vector after %s", when));
  endtask

  // Wait for the release to take effect in one domain, then check it
  task automatic open_window(input bit core);
    repeat (RELEASE_EDGES) begin
      if (core)
        @(posedge core_clk);
      else
        @(posedge smp_a_clk);
    end
    #0.05;
    if (core) begin
      $display("reset: %0.3f ns core domain out of reset, controls %s: %s",
               $realtime, since(core_known_since), core_text());
      core_checking = 1'b1;
    end else begin
      $display("reset: %0.3f ns sample domain out of reset, controls %s: %s",
               $realtime, since(sample_known_since), sample_text());
      sample_checking = 1'b1;
    end
  endtask

  initial begin
    $display("reset: clocks core 0.851 ns, smp_a 1.017 ns, smp_b 2.034 ns, scan 10 ns, test_mode 0");
`ifdef FLOAT_OUTPUT
    $display("reset: s_cfg_ready left open");
`endif
`ifdef FLOAT_INPUT
    $display("reset: m_cfg_ready left floating");
`endif

    // Assert both resets from an unknown pin level for the power-up minimum
    #2.0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    $display("reset: %0.3f ns both resets asserted for %0.1f ns", $realtime, POWER_UP_RESET_NS);
    #(POWER_UP_RESET_NS);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    $display("reset: %0.3f ns both resets released", $realtime);

    fork
      open_window(1'b1);
      open_window(1'b0);
    join

    watch("power-up");

    // Pulse both resets for the minimum length, with the checks left on
    #0.013;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    coef_words = 0;
    events = 0;
    ready_seen = 1'b0;
    $display("reset: %0.3f ns both resets asserted for %0.1f ns", $realtime, MINIMUM_RESET_NS);
    #(MINIMUM_RESET_NS);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    $display("reset: %0.3f ns both resets released", $realtime);
    watch("the minimum pulse");

    if (core_changes == 0 || sample_changes == 0)
      fail("the output checks never ran");
    if (errors == 0)
      $display("reset: PASS two resets, %0d core cycles after each, 6 controls and 16 scan outputs known, identity vector and READY clean",
               CHECK_CYCLES);
    else
      $display("reset: %0d errors", errors);
    $finish;
  end

endmodule
