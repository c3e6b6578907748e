// Self-checking testbench of the PUU at its ports
`timescale 1ns/1ps

module puu_tb;

  localparam int IN_DEPTH = 48000;
  localparam int OUT_DEPTH = 49200;
  localparam int MAX_TILES = 96;
  localparam int MAX_SEGMENTS = 64;
  localparam int TILE_BEATS = 512;
  localparam logic [63:0] CLOSING_BEAT = 64'h0100_0000_0100_0000;
  localparam real RESET_NS = 160.0;

  // Run options
  string test = "workload";
  string case_name;
  string revision;
  int unsigned seed = 1;
  real core_period = 6.666;
  real time_limit_ns = 1_000_000.0;
  bit strict = 1;
  bit armed = 0;
  int failures = 0;

  // Clocks
  logic core_clk = 0;
  logic host_clk = 0;
  logic core_rst_n = 1;
  logic host_rst_n = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.666;
    #1.3;
    forever begin
      core_clk = 1;
      #(core_period / 2);
      core_clk = 0;
      #(core_period / 2);
    end
  end

  initial begin
    #4.1;
    forever begin
      host_clk = 1;
      #5;
      host_clk = 0;
      #5;
    end
  end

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Random numbers, one generator per process
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned random_input = 32'h9abc_def1;
  int unsigned random_host = 32'h0fed_cba9;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  // Case files
  // An input word holds TDATA in 127:0, TLAST in 128 and TUSER in 129. The first beat of a segment
  // also has bit 130 set, bit 131 when it expects the reset configuration, and its first tile in 143:132.
  logic [143:0] in_mem [IN_DEPTH];
  logic [64:0]  out_mem [OUT_DEPTH];
  int in_beats = 0;
  int out_tiles = 0;
  int segment_count = 0;
  int segment_start [MAX_SEGMENTS + 1];
  int segment_tile [MAX_SEGMENTS + 1];
  bit segment_fresh [MAX_SEGMENTS];

  task automatic load_case();
    string path;
    path = {"tests/cases/", case_name, ".in.hex"};
    $readmemh(path, in_mem);
    path = {"tests/cases/", case_name, ".", revision, ".hex"};
    $readmemh(path, out_mem);
    in_beats = int'(in_mem[0][31:0]);
    out_tiles = int'(out_mem[0][31:0]);
    if (in_beats <= 0 || in_beats >= IN_DEPTH || out_tiles <= 0 || out_tiles > MAX_TILES)
      $fatal(1, "case %s: unreadable files", case_name);
    for (int i = 1; i <= in_beats; i++) begin
      if (in_mem[i][130]) begin
        segment_start[segment_count] = i;
        segment_fresh[segment_count] = in_mem[i][131];
        segment_tile[segment_count] = int'(in_mem[i][143:132]);
        segment_count++;
      end
    end
    foreach (tile_played[t])
      tile_played[t] = 0;
    segment_start[segment_count] = in_beats + 1;
    segment_tile[segment_count] = out_tiles;
    $display("case %s (%s): %0d beats in %0d segments, %0d tiles expected",
             case_name, revision, in_beats, segment_count, out_tiles);
  endtask

  function automatic logic [64:0] expected_beat(int tile, int beat);
    return out_mem[1 + TILE_BEATS * tile + beat];
  endfunction

  // Ingest driver
  int play_limit = 0;
  int current_segment = -1;
  int beat_index = 0;
  bit segment_active = 0;
  bit after_core_reset = 1;
  bit core_reset_seen = 0;
  int input_gap_percent = 0;
  int beats_accepted = 0;
  bit tile_played [MAX_TILES];

  bit prefer_fresh = 0;
  bit random_drive = 0;

  // a fresh segment expects the reset configuration, so it only follows a core reset
  function automatic int pick_segment(int after, bit core_reset);
    if (core_reset && prefer_fresh)
      for (int s = after + 1; s < segment_count; s++)
        if (segment_fresh[s])
          return s;
    for (int s = after + 1; s < segment_count; s++)
      if (core_reset || !segment_fresh[s])
        return s;
    return segment_count;
  endfunction

  always @(posedge core_clk) begin
    automatic bit taken = s_axis_tvalid && s_axis_tready;
    automatic bit abandon = 0;
    automatic int index = beat_index;
    automatic bit active = segment_active;
    automatic int next;

    if (taken) begin
      beats_accepted++;
      index++;
      if (index >= segment_start[current_segment + 1])
        active = 0;
    end

    // a core reset abandons the segment being played
    if (!core_rst_n) begin
      abandon = 1;
      if (!core_reset_seen) begin
        active = 0;
        after_core_reset = 1;
      end
      core_reset_seen <= 1;
    end else begin
      core_reset_seen <= 0;
    end

    if (!active) begin
      next = pick_segment(current_segment, after_core_reset);
      if (next < play_limit) begin
        current_segment <= next;
        index = segment_start[next];
        active = 1;
        after_core_reset = 0;
        for (int t = segment_tile[next]; t < segment_tile[next + 1]; t++)
          tile_played[t] = 1;
      end
    end

    if (random_drive) begin
      s_axis_tdata <= {4{next_random(random_input)}};
      s_axis_tlast <= next_random(random_input) % 8 == 0;
      s_axis_tuser <= next_random(random_input) % 4 == 0;
      s_axis_tvalid <= next_random(random_input) % 2 == 0;
    end else if (!(s_axis_tvalid && !taken && !abandon)) begin
      if (active && (input_gap_percent == 0 || next_random(random_input) % 100 >= input_gap_percent)) begin
        s_axis_tdata <= in_mem[index][127:0];
        s_axis_tlast <= in_mem[index][128];
        s_axis_tuser <= in_mem[index][129];
        s_axis_tvalid <= 1;
      end else begin
        s_axis_tvalid <= 0;
      end
    end

    beat_index <= index;
    segment_active <= active;
  end

  // Ingest port rules
  int edges_since_core_release = 100;

  always @(posedge core_clk) begin
    if (armed) begin
      if (!core_rst_n) begin
        if (s_axis_tready)
          fail("s_axis_tready high during core reset");
        edges_since_core_release <= 0;
      end else begin
        if (s_axis_tvalid && s_axis_tready && edges_since_core_release < 2)
          fail($sformatf("beat accepted at core edge %0d after the reset release", edges_since_core_release + 1));
        if (edges_since_core_release < 100)
          edges_since_core_release <= edges_since_core_release + 1;
      end
    end
  end

  // Host port
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_AFTER_VALID} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 60;
  bit holding = 0;
  logic [65:0] held_beat = '0;
  int out_count = 0;
  int tile_position = 0;
  real tile_end_time [MAX_TILES];

  // structural checking for the reset runs
  logic [64:0] partial [TILE_BEATS];
  real partial_start_time = 0.0;
  int next_candidate = 0;
  int tiles_whole = 0;
  int tiles_closed = 0;
  int tiles_since_core_reset = 0;
  real last_tile_end_time = 0.0;
  real last_tile_start_time = 0.0;
  real last_core_reset_time = -1.0;
  real last_reset_time = -1.0;
  int core_floor = 0;
  int owed_floor = 0;

  function automatic bit prefix_matches(int tile, int count);
    for (int b = 0; b < count; b++)
      if (partial[b] !== expected_beat(tile, b))
        return 0;
    return 1;
  endfunction

  // first played tile at or after next_candidate whose first beat matches
  function automatic int find_tile();
    for (int t = next_candidate; t < out_tiles; t++)
      if (tile_played[t] && partial[0] === expected_beat(t, 0))
        return t;
    return -1;
  endfunction

  function automatic int skipped_tiles(int tile);
    int count = 0;
    for (int t = next_candidate; t < tile; t++)
      if (tile_played[t])
        count++;
    return count;
  endfunction

  function automatic void accept_tile(int tile, bit whole);
    automatic int skipped = skipped_tiles(tile);
    $display("[%0t] tile %0d out, %0d beats, whole %0d, %0d lost before it", $time, tile,
             tile_position, whole, skipped);
    if (skipped > 0 && last_reset_time < last_tile_start_time)
      fail($sformatf("tile %0d arrived, %0d earlier tiles lost without a reset", tile, skipped));
    if (skipped > 2 && last_core_reset_time < last_tile_start_time)
      fail($sformatf("tile %0d arrived, %0d earlier tiles lost after a host reset", tile, skipped));
    if (whole && partial_start_time > last_core_reset_time && last_core_reset_time >= 0.0 && tile < core_floor)
      fail($sformatf("tile %0d came out after the core reset that should have cleared it", tile));

    // tiles of segments begun after the last reset must all come out whole
    for (int t = next_candidate; t < tile; t++)
      if (tile_played[t] && t >= owed_floor)
        fail($sformatf("tile %0d, offered after the last reset, never came out", t));
    if (!whole && tile >= owed_floor)
      fail($sformatf("tile %0d, offered after the last reset, came out cut", tile));
    next_candidate = tile + 1;
  endfunction

  function automatic void finish_partial(bit closed_by_host_reset);
    automatic int tile;
    automatic int count = tile_position;
    if (count == 0)
      return;
    tile = find_tile();
    if (closed_by_host_reset) begin
      if (tile < 0 || !prefix_matches(tile, count))
        fail($sformatf("%0d beats cut by the host reset match no expected tile", count));
      else
        accept_tile(tile, 0);
      return;
    end
    if (count == TILE_BEATS && tile >= 0 && prefix_matches(tile, TILE_BEATS)) begin
      accept_tile(tile, 1);
      tiles_whole++;
      if (partial_start_time > last_core_reset_time)
        tiles_since_core_reset++;
      return;
    end
    if (partial[count - 1] === {1'b1, CLOSING_BEAT} && count > 1 && last_core_reset_time > last_tile_end_time) begin
      if (tile >= 0 && prefix_matches(tile, count - 1)) begin
        accept_tile(tile, 0);
        tiles_closed++;
        return;
      end
    end
    if (tile < 0)
      fail($sformatf("tile of %0d beats with first beat %h matches no expected tile at or after %0d",
                     count, partial[0], next_candidate));
    else
      fail($sformatf("tile of %0d beats does not match expected tile %0d", count, tile));
  endfunction

  // Cut tile after a core reset. We count host edges from the assertion, and a sample at edge k shows
  // what edge k - 1 loaded. From edge 1 on only the closing beat may be loaded. It is due on edge 3, or
  // on the edge that transfers a beat held on the port if that comes later.
  bit cut_watch = 0;
  real cut_reset_time = 0.0;
  int cut_edge = 0;

  function automatic void check_cut_tile();
    automatic bit fresh = m_axis_tvalid && !holding;
    automatic bit closing = {m_axis_tlast, m_axis_tuser, m_axis_tdata} === {2'b11, CLOSING_BEAT};
    cut_edge++;
    if (fresh && !closing && cut_edge >= 2) begin
      fail($sformatf("data beat loaded at host edge %0d after the core reset, as beat %0d of its tile",
                     cut_edge - 1, tile_position));
      cut_watch = 0;
    end else if (!m_axis_tvalid && tile_position > 0 && cut_edge >= 4) begin
      fail($sformatf("cut tile of %0d beats not closed by host edge %0d after the core reset",
                     tile_position, cut_edge - 1));
      cut_watch = 0;
    end else if ((closing && m_axis_tready) || (core_rst_n && !m_axis_tvalid)) begin
      cut_watch = 0;
    end
  endfunction

  function automatic void check_strict(logic [63:0] data, bit last, bit user);
    automatic int tile = out_count / TILE_BEATS;
    automatic int beat = out_count % TILE_BEATS;
    automatic logic [64:0] expected;
    if (tile >= out_tiles) begin
      fail($sformatf("extra beat %h after the last expected tile", data));
      return;
    end
    expected = expected_beat(tile, beat);
    if (data !== expected[63:0] || user !== expected[64] || last !== (beat == TILE_BEATS - 1))
      fail($sformatf("tile %0d beat %0d: got %h last %0d user %0d, expected %h last %0d user %0d",
                     tile, beat, data, last, user, expected[63:0], beat == TILE_BEATS - 1, expected[64]));
    if (last)
      tile_end_time[tile] = $realtime;
  endfunction

  function automatic void check_loose(logic [63:0] data, bit last, bit user);
    if (tile_position == 0)
      partial_start_time = $realtime;
    partial[tile_position] = {user, data};
    if (!last && tile_position == TILE_BEATS - 1)
      fail("beat 511 of a tile without TLAST");
    if (last || tile_position == TILE_BEATS - 1) begin
      tile_position++;
      finish_partial(0);
      tile_position = 0;
      last_tile_end_time = $realtime;
      last_tile_start_time = partial_start_time;
    end else begin
      tile_position++;
    end
  endfunction

  always @(posedge host_clk) begin
    automatic bit taken = m_axis_tvalid && m_axis_tready;
    if (armed) begin
      if (!host_rst_n) begin
        if (m_axis_tvalid)
          fail("m_axis_tvalid high during host reset");
      end else begin
        if (holding && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat))
          fail("m_axis beat changed or withdrawn before its transfer");
        // an edge at the instant of the assertion is not counted
        if (cut_watch && $realtime > cut_reset_time)
          check_cut_tile();
        if (taken) begin
          if (strict) begin
            check_strict(m_axis_tdata, m_axis_tlast, m_axis_tuser);
            tile_position = (tile_position + 1) % TILE_BEATS;
          end else begin
            check_loose(m_axis_tdata, m_axis_tlast, m_axis_tuser);
          end
          out_count++;
        end
      end
    end
    holding <= m_axis_tvalid && !m_axis_tready && host_rst_n;
    held_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    case (ready_mode)
      READY_ALWAYS: m_axis_tready <= 1;
      READY_RANDOM: m_axis_tready <= next_random(random_host) % 100 < ready_percent;
      READY_LOW: m_axis_tready <= 0;
      READY_AFTER_VALID: m_axis_tready <= m_axis_tvalid && !taken;
    endcase
  end

  // Scenario helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic host_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic assert_reset(bit core, bit host);
    #0.3;
    $display("[%0t] %s reset asserted at output beat %0d, input segment %0d beat %0d", $time,
             core && host ? "both" : core ? "core" : "host", tile_position, current_segment,
             beat_index - segment_start[current_segment]);
    owed_floor = segment_tile[current_segment + 1];
    cut_watch = core && !host && host_rst_n && armed;
    cut_reset_time = $realtime;
    cut_edge = 0;
    if (core) begin
      core_rst_n = 0;
      last_core_reset_time = $realtime;
      tiles_since_core_reset = 0;
      core_floor = segment_tile[current_segment + 1];
    end
    if (host) begin
      host_rst_n = 0;
      finish_partial(1);
      if (tile_position > 0)
        last_tile_start_time = partial_start_time;
      tile_position = 0;
    end
    last_reset_time = $realtime;
  endtask

  task automatic release_reset(bit core, bit host);
    if (core)
      core_rst_n = 1;
    if (host)
      host_rst_n = 1;
  endtask

  task automatic reset_pulse(bit core, bit host, real length_ns);
    assert_reset(core, host);
    #(length_ns);
    release_reset(core, host);
  endtask

  task automatic wait_beat_in_tile(int position);
    wait (tile_position == position);
  endtask

  task automatic wait_tiles_out(int count);
    wait (out_count >= count * TILE_BEATS);
  endtask

  // drain the played segments, then expect silence
  task automatic finish_stream();
    if (strict) begin
      wait (out_count >= out_tiles * TILE_BEATS);
    end else begin
      // polled, so that a segment that the driver has yet to pick is waited for too
      do
        @(posedge host_clk);
      while (!(pick_segment(current_segment, after_core_reset) >= play_limit
               && beat_index >= segment_start[current_segment + 1] && !s_axis_tvalid
               && next_candidate >= segment_tile[current_segment + 1] && tile_position == 0));
    end
    host_cycles(3000);
    if (strict && out_count != out_tiles * TILE_BEATS)
      fail($sformatf("%0d beats out, expected %0d", out_count, out_tiles * TILE_BEATS));
    if (strict && beats_accepted != in_beats)
      fail($sformatf("%0d input beats taken, expected %0d", beats_accepted, in_beats));
    if (!strict && tile_position != 0)
      fail($sformatf("stream ended inside a tile after %0d beats", tile_position));
  endtask

  // Watchdogs
  int idle_core_cycles = 0;
  int idle_limit = 20_000;

  always @(posedge core_clk) begin
    if (m_axis_tvalid || (s_axis_tvalid && s_axis_tready) || !host_rst_n || ready_mode == READY_LOW)
      idle_core_cycles <= 0;
    else
      idle_core_cycles <= idle_core_cycles + 1;
    if (armed && idle_core_cycles == idle_limit) begin
      fail("no progress at either port");
      finish_run();
    end
  end

  initial begin
    #(1.0);
    #(time_limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", time_limit_ns));
    finish_run();
  end

  function automatic void finish_run();
    $display("%0d tiles whole, %0d cut tiles closed, %0d beats out, %0d beats in", tiles_whole,
             tiles_closed, out_count, beats_accepted);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endfunction

  // Scenarios
  // From a random start the synchronized resets may already be low, so no reset edge reaches the
  // registers and they clear only on the first clock edges. The port rules are judged from then on.
  task automatic arm_after_first_edges();
    repeat (2) @(posedge host_clk);
    #0.3;
    armed = 1;
  endtask

  task automatic power_up();
    assert_reset(1, 1);
    arm_after_first_edges();
    #(RESET_NS + 40.0);
    release_reset(1, 1);
    last_reset_time = -1.0;
    last_core_reset_time = -1.0;
    core_cycles(4);
  endtask

  task automatic run_plain();
    power_up();
    play_limit = segment_count;
    finish_stream();
  endtask

  task automatic run_workload();
    real cycles;
    power_up();
    play_limit = segment_count;
    finish_stream();
    cycles = (tile_end_time[out_tiles - 1] - tile_end_time[out_tiles - 9]) / (8.0 * core_period);
    $display("FIGURE cycles_per_tile %0d", int'(cycles + 0.5));
    $display("FIGURE steady_start_ns %0d", int'(tile_end_time[out_tiles - 9]));
    $display("FIGURE steady_end_ns %0d", int'(tile_end_time[out_tiles - 1]));
  endtask

  task automatic run_backpressure();
    power_up();
    input_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    play_limit = segment_count;
    wait_tiles_out(2);

    // long stall: the FIFO and the engines fill, and the input stops
    ready_mode = READY_LOW;
    core_cycles(9000);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    wait_tiles_out(4);
    wait_beat_in_tile(100);

    ready_mode = READY_AFTER_VALID;
    input_gap_percent = 0;
    wait_tiles_out(6);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    wait_tiles_out(7);
    ready_mode = READY_AFTER_VALID;
    finish_stream();
  endtask

  // stop after the next segment that any configuration can follow
  task automatic end_segments();
    play_limit = pick_segment(current_segment, 0) + 1;
    finish_stream();
  endtask

  // core reset in mid-tile, then the reset configuration
  task automatic run_reset_core();
    power_up();
    prefer_fresh = 1;
    play_limit = segment_count;
    wait_tiles_out(1);
    wait_beat_in_tile(200);
    reset_pulse(1, 0, RESET_NS);

    // the driver offers the next segment from the first edge after the release
    wait (next_candidate > core_floor);
    core_cycles(300);
    @(posedge core_clk);
    reset_pulse(1, 0, 400.0);
    wait (next_candidate > core_floor);
    wait_beat_in_tile(1);
    reset_pulse(1, 0, RESET_NS);
    prefer_fresh = 0;
    wait (next_candidate > core_floor);
    wait_beat_in_tile(511);
    reset_pulse(1, 0, RESET_NS);

    // The n-th tile after a core reset goes to engine n mod 4. We stop the host in that tile until the
    // FIFO is full and every engine's unload is stalled, then reset with the engine's beats staged.
    for (int engine = 0; engine < 4; engine++) begin
      wait (tiles_since_core_reset == engine && tile_position == 100);
      ready_mode = READY_LOW;
      core_cycles(1500);
      reset_pulse(1, 0, RESET_NS);
      ready_mode = READY_ALWAYS;
    end
    end_segments();
  endtask

  // host reset in mid-tile, a long one with traffic, and one while idle
  task automatic run_reset_host();
    power_up();
    play_limit = segment_count;
    wait_tiles_out(2);
    wait_beat_in_tile(150);
    reset_pulse(0, 1, RESET_NS);
    wait_beat_in_tile(40);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_beat_in_tile(90);
    reset_pulse(0, 1, RESET_NS);
    ready_mode = READY_ALWAYS;
    wait_beat_in_tile(300);
    reset_pulse(0, 1, 4000 * core_period);
    wait (tiles_whole >= 3);
    wait_beat_in_tile(511);
    reset_pulse(0, 1, RESET_NS);
    end_segments();
    reset_pulse(0, 1, RESET_NS);
    play_limit = pick_segment(current_segment, 0) + 1;
    finish_stream();
  endtask

  // each reset swept over successive cycles of a FIFO transfer, then beats held past a core reset
  task automatic run_reset_sweep();
    int held_edges [3] = '{5, 11, 41};
    power_up();
    play_limit = segment_count;
    for (int offset = 0; offset < 8; offset++) begin
      wait_beat_in_tile(64);
      @(posedge host_clk);
      repeat (offset) @(posedge core_clk);
      reset_pulse(1, 0, RESET_NS);
    end
    for (int offset = 0; offset < 6; offset++) begin
      wait_beat_in_tile(64);
      @(posedge core_clk);
      repeat (offset) @(posedge host_clk);
      reset_pulse(0, 1, RESET_NS);
    end

    // The host stalls eight cycles before a core reset, so a beat is held at the assertion, and
    // takes it on host edge 5, 11 or 41 after the release. Edge 5 is the first edge after the
    // release has passed both host-side synchronizers.
    foreach (held_edges[round]) begin
      wait_beat_in_tile(100 + 100 * round);
      ready_mode = READY_LOW;
      host_cycles(8);
      reset_pulse(1, 0, RESET_NS);
      // the bench registers TREADY, so the beat moves two edges after the mode changes
      host_cycles(held_edges[round] - 2);
      #0.3;
      ready_mode = READY_ALWAYS;
    end
    end_segments();
  endtask

  // random start, then minimum-length resets alone and together
  task automatic run_reset_both();
    realtime reset_start;
    ready_mode = READY_RANDOM;
    random_drive = 1;
    assert_reset(1, 1);
    reset_start = $realtime;
    arm_after_first_edges();
    #(reset_start + RESET_NS - 20.0 - $realtime);
    random_drive = 0;
    #20.0;
    release_reset(1, 1);
    last_reset_time = -1.0;
    last_core_reset_time = -1.0;
    ready_mode = READY_ALWAYS;
    prefer_fresh = 1;
    play_limit = segment_count;
    wait_tiles_out(2);
    wait_beat_in_tile(100);
    reset_pulse(1, 1, RESET_NS);
    prefer_fresh = 0;
    wait_beat_in_tile(30);
    assert_reset(1, 0);
    #50.0;
    assert_reset(0, 1);
    #(RESET_NS);
    release_reset(1, 0);
    #(RESET_NS);
    release_reset(0, 1);
    wait_beat_in_tile(250);
    assert_reset(0, 1);
    #30.0;
    assert_reset(1, 0);
    #(RESET_NS);
    release_reset(0, 1);
    #20.0;
    release_reset(1, 0);
    wait_beat_in_tile(10);
    reset_pulse(1, 0, RESET_NS);
    wait_beat_in_tile(10);
    reset_pulse(0, 1, RESET_NS);
    end_segments();
  endtask

  // wait until the input has taken a given share of a tile of a segment, after its packet
  task automatic wait_segment_input(int segment, int tile, int eighths);
    automatic int tiles = segment_tile[segment + 1] - segment_tile[segment];
    automatic int tile_beats = (segment_start[segment + 1] - segment_start[segment] - 3) / tiles;
    wait (current_segment == segment
          && beat_index >= segment_start[segment] + 3 + tile * tile_beats + eighths * tile_beats / 8);
  endtask

  // random start, then PDV tiles, and core resets inside a PDV tile and in the tail it flushes
  task automatic run_reset_pdv();
    realtime reset_start;
    ready_mode = READY_RANDOM;
    random_drive = 1;
    assert_reset(1, 1);
    reset_start = $realtime;
    arm_after_first_edges();
    #(reset_start + RESET_NS - 20.0 - $realtime);
    random_drive = 0;
    #20.0;
    release_reset(1, 1);
    last_reset_time = -1.0;
    last_core_reset_time = -1.0;
    ready_mode = READY_ALWAYS;
    play_limit = 1;
    wait (next_candidate >= segment_tile[1]);

    // half way through the second tile of segment 1, then segment 2 whole
    play_limit = 2;
    wait_segment_input(1, 1, 4);
    reset_pulse(1, 0, RESET_NS);
    play_limit = 3;
    wait (next_candidate >= segment_tile[3]);

    // A segment's last tile leaves its tail in the PDV line buffer when no tile follows. We reset
    // 20 and 60 cycles after its last beat, while the tail is on its way in and while it flushes.
    for (int round = 0; round < 2; round++) begin
      automatic int segment = 3 + 2 * round;
      play_limit = segment + 1;
      wait (current_segment == segment && beat_index >= segment_start[segment + 1]);
      core_cycles(round == 0 ? 20 : 60);
      reset_pulse(1, 0, RESET_NS);
      play_limit = segment + 2;
      wait (next_candidate >= segment_tile[segment + 2]);
    end

    play_limit = segment_count;
    finish_stream();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_input ^= seed * 32'h85eb_ca6b;
    random_host ^= seed * 32'hc2b2_ae35;
    revision = puu_revision::PDV_ENABLE ? "final" : "base";
    strict = 1;
    case (test)
      "workload", "config", "errors", "masks", "unwrap": case_name = test;
      "backpressure": case_name = "stream";
      "reset_core", "reset_host", "reset_sweep", "reset_both": begin
        case_name = "resets";
        strict = 0;
      end
      "reset_pdv": begin
        case_name = "pdv_resets";
        strict = 0;
      end
      default: $fatal(1, "unknown test %s", test);
    endcase
    load_case();

    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_host": run_reset_host();
      "reset_sweep": run_reset_sweep();
      "reset_both": run_reset_both();
      "reset_pdv": run_reset_pdv();
      default: run_plain();
    endcase
    finish_run();
  end

endmodule
