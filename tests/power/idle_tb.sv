// The workload's tiles with the ingest stream idle between them, the host always ready
`timescale 1ns/1ps

module idle_tb;

  localparam int TILE_BEATS = 512;
  localparam int IN_DEPTH = 48000;
  localparam int MAX_TILES = 96;
  localparam real RESET_NS = 200.0;
  localparam int STALL_LIMIT = 20_000;

  // Run options
  real core_period = 6.666;
  int gap_cycles = 1536;
  string input_file = "tests/cases/workload.in.hex";
  string expected_file = "";
  int failures = 0;

  // Clocks and resets
  logic core_clk = 0;
  logic host_clk = 0;
  logic core_rst_n = 0;
  logic host_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  always #5 host_clk = ~host_clk;

  // Device under test
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tlast = 0;
  logic         s_axis_tuser = 0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [7:0]   scan_out;

  puu dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  // Case files
  // An input word holds TDATA in 127:0, TLAST in 128 and TUSER in 129, and an expected word a beat's TDATA
  // in 63:0 and TUSER in 64. The first word of each file holds its count of beats or tiles.
  logic [143:0] in_mem [IN_DEPTH];
  logic [64:0]  out_mem [1 + TILE_BEATS * MAX_TILES];
  int in_beats = 0;
  int in_tiles = 0;
  int out_tiles = 0;

  task automatic load_case();
    $readmemh(input_file, in_mem);
    $readmemh(expected_file, out_mem);
    in_beats = int'(in_mem[0][31:0]);
    out_tiles = int'(out_mem[0][31:0]);
    if (in_beats <= 0 || in_beats >= IN_DEPTH || out_tiles <= 0 || out_tiles > MAX_TILES)
      $fatal(1, "unreadable case files %s and %s", input_file, expected_file);
    for (int i = 1; i <= in_beats; i++)
      if (in_mem[i][128] && !in_mem[i][129])
        in_tiles++;
    if (in_tiles != out_tiles)
      $fatal(1, "%s has %0d tiles and %s expects %0d", input_file, in_tiles, expected_file, out_tiles);
    $display("idle run: %0d beats, %0d tiles, %0d idle cycles after each tile", in_beats, in_tiles, gap_cycles);
  endtask

  // Ingest driver
  // A beat stays on the port until it is taken. After the last beat of a tile the stream is idle for
  // gap_cycles edges. Configuration beats (TUSER high) are sent without a gap.
  bit driving = 0;
  int next_beat = 1;
  int gap_left = 0;
  int beats_taken = 0;

  always @(posedge core_clk) begin
    automatic int beat = next_beat;
    if (s_axis_tvalid && s_axis_tready) begin
      beats_taken++;
      if (in_mem[beat][128] && !in_mem[beat][129])
        gap_left = gap_cycles;
      beat++;
    end
    if (!driving || gap_left > 0 || beat > in_beats) begin
      s_axis_tvalid <= 0;
      if (gap_left > 0)
        gap_left--;
    end else begin
      s_axis_tdata <= in_mem[beat][127:0];
      s_axis_tlast <= in_mem[beat][128];
      s_axis_tuser <= in_mem[beat][129];
      s_axis_tvalid <= 1;
    end
    next_beat <= beat;
  end

  // Host side
  int out_count = 0;
  int tiles_out = 0;

  always @(posedge host_clk) begin
    if (host_rst_n && m_axis_tvalid) begin
      automatic int beat = out_count % TILE_BEATS;
      if (out_count >= out_tiles * TILE_BEATS) begin
        fail($sformatf("extra beat %h after the last tile", m_axis_tdata));
      end else begin
        if ({m_axis_tuser, m_axis_tdata} !== out_mem[1 + out_count])
          fail($sformatf("tile %0d beat %0d: got %h user %0d, expected %h user %0d", out_count / TILE_BEATS,
                         beat, m_axis_tdata, m_axis_tuser, out_mem[1 + out_count][63:0],
                         out_mem[1 + out_count][64]));
        if (m_axis_tlast !== (beat == TILE_BEATS - 1))
          fail($sformatf("tile %0d beat %0d: TLAST %0d", out_count / TILE_BEATS, beat, m_axis_tlast));
      end
      if (m_axis_tlast === 1'b1)
        tiles_out++;
      out_count++;
    end
  end

  // Watchdog
  int stalled_cycles = 0;

  always @(posedge core_clk) begin
    if ((s_axis_tvalid && s_axis_tready) || m_axis_tvalid || gap_left > 0)
      stalled_cycles <= 0;
    else
      stalled_cycles <= stalled_cycles + 1;
    if (driving && stalled_cycles == STALL_LIMIT) begin
      fail($sformatf("no progress for %0d core cycles, %0d of %0d tiles out", STALL_LIMIT, tiles_out, out_tiles));
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("%0d of %0d tiles out with TLAST, %0d beats out, %0d of %0d beats in", tiles_out, out_tiles,
             out_count, beats_taken, in_beats);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("gap_cycles=%d", gap_cycles));
    if (!$value$plusargs("expected=%s", expected_file))
      $fatal(1, "no expected tiles given (+expected=FILE)");
    load_case();

    #(RESET_NS);
    core_rst_n = 1;
    host_rst_n = 1;
    @(posedge core_clk);
    driving = 1;

    wait (out_count >= out_tiles * TILE_BEATS);
    repeat (3000) @(posedge host_clk);
    if (tiles_out != out_tiles)
      fail($sformatf("%0d tiles ended with TLAST, expected %0d", tiles_out, out_tiles));
    if (beats_taken != in_beats)
      fail($sformatf("%0d input beats taken, expected %0d", beats_taken, in_beats));
    finish_run();
  end

endmodule
