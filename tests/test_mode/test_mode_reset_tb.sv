// Resets that end in test mode, each followed at once by an access at the ports or by a scan shift
`timescale 1ns/1ps

module test_mode_reset_tb;

  localparam int IN_DEPTH = 48000;
  localparam int OUT_DEPTH = 49200;
  localparam int TILE_BEATS = 512;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int COMPARE_BITS = 256;
  localparam logic [63:0] CLOSING_BEAT = 64'h0100_0000_0100_0000;

  // Both clocks run at the scan modes' 25 MHz, where the shortest reset is 16 cycles
  localparam real PERIOD = 40.0;
  localparam real HOST_OFFSET = 13.0;
  localparam real RESET_NS = 640.0;
  localparam real TIME_LIMIT_NS = 6_000_000.0;

  string test = "ports";
  string revision;
  int failures = 0;
  bit armed = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  // Clocks and controls
  logic core_clk = 0;
  logic host_clk = 0;
  logic core_rst_n = 1;
  logic host_rst_n = 1;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;

  initial begin
    #(PERIOD / 2);
    forever begin
      core_clk = 1;
      #(PERIOD / 2);
      core_clk = 0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(HOST_OFFSET);
    forever begin
      host_clk = 1;
      #(PERIOD / 2);
      host_clk = 0;
      #(PERIOD / 2);
    end
  end

  // Device under test, in test mode throughout
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tlast = 0;
  logic         s_axis_tuser = 0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready = 0;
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
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case files, as the top-level testbench reads them. Only the segments in the reset configuration
  // are played, because no configuration packet is sent.
  logic [143:0] in_mem [IN_DEPTH];
  logic [64:0]  out_mem [OUT_DEPTH];
  int in_beats = 0;
  int out_tiles = 0;
  int fresh_start [$];
  int fresh_end [$];
  int fresh_tile [$];

  task automatic load_case();
    int starts [$];
    int tiles [$];
    bit fresh [$];
    $readmemh("tests/cases/resets.in.hex", in_mem);
    $readmemh({"tests/cases/resets.", revision, ".hex"}, out_mem);
    in_beats = int'(in_mem[0][31:0]);
    out_tiles = int'(out_mem[0][31:0]);
    if (in_beats <= 0 || in_beats >= IN_DEPTH || out_tiles <= 0)
      $fatal(1, "case resets: unreadable files");
    for (int i = 1; i <= in_beats; i++)
      if (in_mem[i][130]) begin
        starts.push_back(i);
        fresh.push_back(in_mem[i][131]);
        tiles.push_back(int'(in_mem[i][143:132]));
      end
    starts.push_back(in_beats + 1);
    foreach (fresh[s])
      if (fresh[s] && starts[s + 1] - starts[s] == TILE_BEATS) begin
        fresh_start.push_back(starts[s]);
        fresh_end.push_back(starts[s + 1]);
        fresh_tile.push_back(tiles[s]);
      end
    if (fresh_start.size() < 8)
      $fatal(1, "case resets: %0d one-tile segments in the reset configuration, 8 needed",
             fresh_start.size());
  endtask

  function automatic logic [64:0] expected_beat(int tile, int beat);
    return out_mem[1 + TILE_BEATS * tile + beat];
  endfunction

  // Ingest driver. offer() puts the first beat on the port at once, so that a segment offered at
  // a release is there for the first edge after it.
  int play_index = 0;
  int play_end = 0;
  bit playing = 0;
  int beats_taken = 0;
  int core_edge = 0;
  bit first_pending = 0;
  int first_edges [$];

  task automatic offer(int segment);
    play_index = fresh_start[segment];
    play_end = fresh_end[segment];
    playing = 1;
    s_axis_tdata = in_mem[play_index][127:0];
    s_axis_tlast = in_mem[play_index][128];
    s_axis_tuser = in_mem[play_index][129];
    s_axis_tvalid = 1;
  endtask

  always @(posedge core_clk) begin
    automatic bit taken = s_axis_tvalid && s_axis_tready;

    if (!core_rst_n) begin
      if (armed && s_axis_tready)
        fail("s_axis_tready high during core reset");
      core_edge = 0;
      playing = 0;
      s_axis_tvalid <= 0;
    end else begin
      core_edge++;
      if (taken) begin
        beats_taken++;
        play_index++;
        // With the synchronizer and the release registers bypassed, the ingest leaves reset with
        // the pin, and its ready register rises on the first edge after the release.
        if (first_pending) begin
          first_pending = 0;
          first_edges.push_back(core_edge);
          if (core_edge != 2)
            fail($sformatf("first beat after the core reset taken on core edge %0d after the release, expected edge 2",
                           core_edge));
        end
      end
      if (playing && play_index < play_end) begin
        s_axis_tdata <= in_mem[play_index][127:0];
        s_axis_tlast <= in_mem[play_index][128];
        s_axis_tuser <= in_mem[play_index][129];
        s_axis_tvalid <= 1;
      end else begin
        playing = 0;
        s_axis_tvalid <= 0;
      end
    end
  end

  // Output checker. Each tile that leaves is checked against the next expected ending: whole, closed
  // by the closing beat after a core reset, or cut by a host reset.
  typedef enum int {WHOLE, CLOSED, CUT} ending_t;
  int expect_tile [$];
  ending_t expect_end [$];
  logic [64:0] partial [TILE_BEATS];
  int position = 0;
  int tiles_out = 0;
  int tile_beats_out = 0;
  int host_edge = 0;
  int valid_edges [$];
  bit valid_pending = 0;

  // closing beat timing after a core reset alone
  bit cut_watch = 0;
  int cut_edge = 0;

  function automatic bit prefix_matches(int tile, int count);
    for (int b = 0; b < count; b++)
      if (partial[b] !== expected_beat(tile, b))
        return 0;
    return 1;
  endfunction

  function automatic void finish_tile(bit host_reset);
    automatic int count = position;
    automatic int tile;
    automatic ending_t ending;
    position = 0;
    if (count == 0 && host_reset)
      return;
    if (expect_tile.size() == 0) begin
      fail($sformatf("tile of %0d beats that no scenario expects", count));
      return;
    end
    tile = expect_tile.pop_front();
    ending = expect_end.pop_front();
    tiles_out++;
    $display("[%0t] tile %0d out, %0d beats, %s", $time, tile, count,
             host_reset ? "cut by the host reset" : ending.name());
    case (ending)
      WHOLE:
        if (host_reset || count != TILE_BEATS || !prefix_matches(tile, TILE_BEATS))
          fail($sformatf("tile %0d: %0d beats, expected whole and exact", tile, count));
      CLOSED:
        if (host_reset || count < 2 || partial[count - 1] !== {1'b1, CLOSING_BEAT}
            || !prefix_matches(tile, count - 1))
          fail($sformatf("tile %0d: %0d beats, expected a start of it and the closing beat", tile, count));
      CUT:
        if (!host_reset || !prefix_matches(tile, count))
          fail($sformatf("tile %0d: %0d beats, expected a start of it cut by the host reset", tile, count));
    endcase
  endfunction

  always @(posedge host_clk) begin
    automatic bit taken = m_axis_tvalid && m_axis_tready;
    automatic bit closing = {m_axis_tlast, m_axis_tuser, m_axis_tdata} === {2'b11, CLOSING_BEAT};

    if (!host_rst_n) begin
      if (armed && m_axis_tvalid)
        fail("m_axis_tvalid high during host reset");
      host_edge = 0;
    end else begin
      host_edge++;
      if (armed && valid_pending && m_axis_tvalid) begin
        valid_pending = 0;
        valid_edges.push_back(host_edge);
        if (host_edge < 3)
          fail($sformatf("m_axis_tvalid high at host edge %0d after the host reset, expected edge 3 or later",
                         host_edge));
      end

      // A sample at edge k shows what edge k - 1 loaded
      if (armed && cut_watch) begin
        cut_edge++;
        if (m_axis_tvalid && !closing && cut_edge >= 2) begin
          fail($sformatf("data beat loaded at host edge %0d after the core reset", cut_edge - 1));
          cut_watch = 0;
        end else if (closing) begin
          $display("[%0t] closing beat loaded at host edge %0d after the core reset", $time, cut_edge - 1);
          cut_watch = 0;
        end else if (cut_edge >= 4) begin
          if (position > 0)
            fail($sformatf("cut tile of %0d beats not closed by host edge 3 after the core reset", position));
          cut_watch = 0;
        end
      end

      if (taken && armed) begin
        partial[position] = {m_axis_tuser, m_axis_tdata};
        position++;
        tile_beats_out++;
        if (m_axis_tlast || position == TILE_BEATS)
          finish_tile(0);
      end
    end
  end

  // Scenario steps
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic host_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic wait_output(int beats);
    wait (tile_beats_out >= beats);
  endtask

  task automatic assert_resets(bit core, bit host);
    $display("[%0t] %s reset asserted", $time, core && host ? "both" : core ? "core" : "host");
    if (host) begin
      host_rst_n = 0;
      finish_tile(1);
    end
    if (core) begin
      core_rst_n = 0;
      cut_watch = !host;
      cut_edge = 0;
    end
  endtask

  // Releases land 7 ns after a core edge, so that a beat offered there is seen by the next edge
  task automatic release_resets(bit core, bit host);
    @(posedge core_clk);
    #7.0;
    $display("[%0t] %s reset released", $time, core && host ? "both" : core ? "core" : "host");
    if (core) begin
      core_rst_n = 1;
      first_pending = 1;
    end
    if (host) begin
      host_rst_n = 1;
      valid_pending = 1;
    end
  endtask

  task automatic expect_out(int segment, ending_t ending);
    expect_tile.push_back(fresh_tile[segment]);
    expect_end.push_back(ending);
  endtask

  // The resets fall on a real edge of their own, so a random start state is cleared at once. The
  // ports are not judged during a shift, where the output registers hold chain bits.
  task automatic power_up(bit check_ports);
    #0.5;
    assert_resets(1, 1);
    #1.0;
    armed = check_ports;
    #(RESET_NS);
    m_axis_tready = 1;
    release_resets(1, 1);
  endtask

  task automatic run_ports();
    // Both resets, then a tile offered at the first edge
    power_up(1);
    offer(0);
    expect_out(0, WHOLE);
    wait_output(TILE_BEATS);

    // Core reset alone while one tile leaves and the next comes in, then a tile at the first edge
    offer(1);
    expect_out(1, CLOSED);
    wait_output(TILE_BEATS + 1);
    offer(2);
    wait_output(TILE_BEATS + 200);
    #3.0;
    assert_resets(1, 0);
    #(RESET_NS);
    release_resets(1, 0);
    offer(3);
    expect_out(3, WHOLE);
    wait (tiles_out == 3);

    // Host reset alone with a beat held on the port and the next tile waiting, then the host ready
    // from the first edge
    offer(4);
    expect_out(4, CUT);
    wait (!playing);
    offer(5);
    expect_out(5, WHOLE);
    wait_output(tile_beats_out + 100);
    m_axis_tready = 0;
    core_cycles(8000);
    #3.0;
    assert_resets(0, 1);
    #(RESET_NS);
    m_axis_tready = 1;
    release_resets(0, 1);
    wait (tiles_out == 5);

    // Both resets in mid-tile, then a tile at the first edge
    offer(6);
    expect_out(6, CUT);
    wait_output(tile_beats_out + 300);
    #3.0;
    assert_resets(1, 1);
    #(RESET_NS);
    release_resets(1, 1);
    offer(7);
    expect_out(7, WHOLE);
    wait (tiles_out == 7);

    host_cycles(3000);
    if (expect_tile.size() != 0)
      fail($sformatf("%0d expected tiles never came out", expect_tile.size()));
    if (position != 0)
      fail($sformatf("stream ended inside a tile after %0d beats", position));
    foreach (first_edges[index])
      $display("release %0d: first beat taken on core edge %0d", index + 1, first_edges[index]);
    foreach (valid_edges[index])
      $display("host release %0d: m_axis_tvalid first high on host edge %0d", index + 1, valid_edges[index]);
  endtask

  // Scan shift on a stitched netlist: both resets end with scan_en high, and random bits go into every
  // chain from the first edge after the release. A chain passes when scan_out repeats scan_in exactly
  // as many cycles later as the chain has flops.
  int length [CHAINS];
  bit sent [CHAINS][];
  bit seen [CHAINS][];

  task automatic run_shift();
    int cycles = 0;
    int passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        fail($sformatf("chain %0d: no length given", chain));
        return;
      end
      if (length[chain] > cycles)
        cycles = length[chain];
    end
    cycles = 2 * cycles + COMPARE_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    scan_en = 1;
    power_up(0);
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = (scan_out[chain] === 1'b1);
        sent[chain][t] = 1'($urandom);
        scan_in[chain] = sent[chain][t];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      for (int t = length[chain]; t < cycles; t++)
        if (seen[chain][t] != sent[chain][t - length[chain]])
          mismatches++;
      if (mismatches == 0)
        passed++;
      else
        fail($sformatf("chain %0d: %0d of %0d bits wrong after the reset", chain, mismatches,
                       cycles - length[chain]));
    end
    $display("%0d of %0d chains shift from the first edge after the reset", passed, CHAINS);
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", TIME_LIMIT_NS));
    finish_run();
  end

  function automatic void finish_run();
    $display("%0d tiles out, %0d input beats taken", tiles_out, beats_taken);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("revision=%s", revision))
      $fatal(1, "no +revision given");
    case (test)
      "ports": begin
        load_case();
        run_ports();
      end
      "shift": run_shift();
      default: $fatal(1, "unknown test %s", test);
    endcase
    finish_run();
  end

endmodule
