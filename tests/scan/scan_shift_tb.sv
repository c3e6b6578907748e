// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARE_BITS = 256;
  localparam int MAX_LENGTH = 8192;
  localparam real PERIOD = 40.0;

  // Shift mode: both clocks at 25 MHz, resets released, scan enabled
  logic core_clk = 0;
  logic host_clk = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic s_axis_tready;

  always begin
    #(PERIOD / 2) core_clk = ~core_clk;
    host_clk = core_clk;
  end

  puu dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (1'b1),
    .host_rst_n    (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit sent [CHAINS][];
  bit seen [CHAINS][];

  // Delay at which scan_out repeats scan_in over the last COMPARE_BITS cycles, or -1
  function automatic int delay_of(int chain, int cycles);
    for (int delay = 1; delay < cycles - COMPARE_BITS; delay++) begin
      bit match;
      match = 1;
      for (int t = cycles - COMPARE_BITS; t < cycles && match; t++)
        match = (seen[chain][t] == sent[chain][t - delay]);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int cycles = 0;
    int passed = 0;
    int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $display("FAIL chain %0d: no length given", chain);
        $display("0 passed, %0d failed", CHAINS);
        $error("scan shift check failed");
        $finish;
      end
      if (length[chain] > cycles)
        cycles = length[chain];
    end
    cycles = 2 * cycles + COMPARE_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // Random bits in, one a cycle on every chain; scan_out is read before each new bit goes in
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = (scan_out[chain] === 1'b1);
        sent[chain][t] = 1'($urandom);
        scan_in[chain] = sent[chain][t];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      mismatches = 0;
      for (int t = length[chain]; t < cycles; t++)
        if (seen[chain][t] != sent[chain][t - length[chain]])
          mismatches++;
      if (mismatches == 0) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %0d bits out after %0d cycles", chain, length[chain],
                 cycles - length[chain], length[chain]);
      end else begin
        int delay;
        delay = delay_of(chain, cycles);
        failed++;
        if (delay > 0)
          $display("FAIL chain %0d: %0d flops listed, scan_out follows scan_in after %0d cycles", chain,
                   length[chain], delay);
        else
          $display("FAIL chain %0d: %0d flops listed, %0d of %0d bits wrong, scan_out never follows scan_in",
                   chain, length[chain], mismatches, cycles - length[chain]);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed)
      $error("scan shift check failed");
    $finish;
  end

endmodule
