--- a/tb/puu_tb.sv
+++ b/tb/puu_tb.sv
@@ -20,9 +20,15 @@
   real core_period = 6.666;
   real time_limit_ns = 1_000_000.0;
   bit strict = 1;
+  bit generated_run = 0;
   bit armed = 0;
   int failures = 0;
 
+  // Scenarios of the tile_end run
+  string scenario = "";
+  string failed_scenarios = "";
+  int failures_before_scenario = 0;
+
   // Clocks
   logic core_clk = 0;
   logic host_clk = 0;
@@ -263,9 +269,206 @@
     end
   end
 
+  // Stimulus made by the bench
+  // Pixels outside a tile's aperture have samples of 0. They compute the phase of an all-zero stack,
+  // 0x4706, like padding pixels do, and are masked at any threshold above 0, so every bit of their
+  // words is known. The aperture is one 4-connected disc of fringe with a modulation far above the
+  // threshold, so every pixel in it is unmasked and reached. Their wrapped phase, wrap count and
+  // quality are left to the runs that compare with the reference model.
+  localparam logic [31:0] DARK_PIXEL = 32'h0100_4706;
+  localparam int MAX_GENERATED = 8;
+  localparam real PI = 3.141592653589793;
+  // Weights -round(16384 sin(2 pi k / N)) and round(16384 cos(2 pi k / N))
+  localparam int FOUR_SINE [8] = '{0, -16384, 0, 16384, 0, 0, 0, 0};
+  localparam int FOUR_COSINE [8] = '{16384, 0, -16384, 0, 0, 0, 0, 0};
+  localparam int FIVE_SINE [8] = '{0, -15582, -9630, 9630, 15582, 0, 0, 0};
+  localparam int FIVE_COSINE [8] = '{16384, 5063, -13255, -13255, 5063, 0, 0, 0};
+
+  int generated_count = 0;
+  int aperture_x [MAX_GENERATED];
+  int aperture_y [MAX_GENERATED];
+  int aperture_radius_squared [MAX_GENERATED];
+  int complete_pixels [MAX_GENERATED];
+  bit tile_flagged [MAX_GENERATED];
+  real taken_time [IN_DEPTH];
+
+  function automatic bit lit(int tile, int pixel);
+    automatic int dx = pixel % 32 - aperture_x[tile];
+    automatic int dy = pixel / 32 - aperture_y[tile];
+    return dx * dx + dy * dy <= aperture_radius_squared[tile];
+  endfunction
+
+  function automatic bit expected_unmasked(int tile, int pixel);
+    return pixel < complete_pixels[tile] && lit(tile, pixel);
+  endfunction
+
+  function automatic int unmasked_pixels(int tile);
+    automatic int count = 0;
+    for (int pixel = 0; pixel < 1024; pixel++)
+      count += expected_unmasked(tile, pixel);
+    return count;
+  endfunction
+
+  // Tilted fringe, bias 20000 and amplitude 10000
+  function automatic logic [15:0] fringe_sample(int pixel, int step, int steps);
+    automatic real angle = 2.0 * PI * (0.07 * (pixel % 32) + 0.04 * (pixel / 32) + real'(step) / steps);
+    return 16'($rtoi(20000.0 + 10000.0 * $cos(angle) + 0.5));
+  endfunction
+
+  function automatic int define_tile(int x, int y, int radius_squared, int complete, bit flagged);
+    aperture_x[generated_count] = x;
+    aperture_y[generated_count] = y;
+    aperture_radius_squared[generated_count] = radius_squared;
+    complete_pixels[generated_count] = complete;
+    tile_flagged[generated_count] = flagged;
+    generated_count++;
+    return generated_count - 1;
+  endfunction
+
+  task automatic add_beat(logic [127:0] data, bit last, bit user);
+    in_beats++;
+    in_mem[in_beats] = {12'd0, 2'b00, user, last, data};
+    taken_time[in_beats] = -1.0;
+  endtask
+
+  task automatic start_segment();
+    segment_start[segment_count] = in_beats + 1;
+    segment_tile[segment_count] = generated_count;
+    segment_fresh[segment_count] = 0;
+    segment_count++;
+    segment_start[segment_count] = in_beats + 1;
+    segment_tile[segment_count] = generated_count;
+  endtask
+
+  task automatic end_segment();
+    segment_start[segment_count] = in_beats + 1;
+    segment_tile[segment_count] = generated_count;
+    out_tiles = generated_count;
+  endtask
+
+  task automatic add_packet(int steps, int threshold, int scale, bit select);
+    logic [127:0] first = '0;
+    logic [127:0] sine = '0;
+    logic [127:0] cosine = '0;
+    first[3:0] = 4'(steps);
+    first[31:16] = 16'(threshold);
+    first[47:32] = 16'(scale);
+    first[48] = select;
+    for (int k = 0; k < steps; k++) begin
+      sine[16 * k +: 16] = 16'(steps == 5 ? FIVE_SINE[k] : FOUR_SINE[k]);
+      cosine[16 * k +: 16] = 16'(steps == 5 ? FIVE_COSINE[k] : FOUR_COSINE[k]);
+    end
+    add_beat(first, 0, 1);
+    add_beat(sine, 0, 1);
+    add_beat(cosine, 1, 1);
+  endtask
+
+  // beats first to first + count - 1 of a tile, TLAST on beat 128 N - 1 alone
+  task automatic add_tile_beats(int tile, int steps, int first, int count);
+    logic [127:0] data;
+    for (int beat = first; beat < first + count; beat++) begin
+      for (int word = 0; word < 8; word++) begin
+        automatic int sample = 8 * beat + word;
+        automatic int pixel = sample / steps;
+        data[16 * word +: 16] = lit(tile, pixel) ? fringe_sample(pixel, sample % steps, steps) : 16'd0;
+      end
+      add_beat(data, beat == 128 * steps - 1, 0);
+    end
+  endtask
+
+  // Generated tiles at the host port
+  // Tiles must leave in the order defined, each with 512 beats, TLAST on beat 511 alone and TUSER as
+  // defined on every beat. A tile ends on TLAST or on its 512th beat, and the next beat starts the next
+  // expected tile.
+  int expect_tile = 0;
+  int expect_beat = 0;
+  bit expect_wrong = 0;
+  real tile_first_time [MAX_GENERATED];
+  real tile_last_time [MAX_GENERATED];
+  logic [64:0] received [TILE_BEATS];
+  int received_count = 0;
+  int received_tiles = 0;
+  int identified_tile [MAX_GENERATED];
+  int identified_beat [MAX_GENERATED];
+
+  function automatic bit beat_matches(int tile, int beat, logic [63:0] data);
+    for (int w = 0; w < 2; w++) begin
+      automatic int pixel = 2 * beat + w;
+      automatic logic [31:0] word = data[32 * w +: 32];
+      if (expected_unmasked(tile, pixel) ? word[24] !== 1'b0 : word !== DARK_PIXEL)
+        return 0;
+    end
+    return 1;
+  endfunction
+
+  // for the report: the generated tile whose head or tail the received beats are
+  function automatic void identify_received();
+    automatic int position = received_tiles;
+    identified_tile[position] = -1;
+    identified_beat[position] = -1;
+    for (int tile = 0; tile < generated_count && identified_tile[position] < 0; tile++)
+      for (int head = 1; head >= 0 && identified_tile[position] < 0; head--) begin
+        automatic int offset = head ? 0 : TILE_BEATS - received_count;
+        automatic bit same = 1;
+        for (int b = 0; b < received_count && same; b++)
+          same = beat_matches(tile, offset + b, received[b][63:0]) && received[b][64] === tile_flagged[tile];
+        if (same) begin
+          identified_tile[position] = tile;
+          identified_beat[position] = offset;
+        end
+      end
+    $display("[%0t] tile out: %0d beats, its beats are %s", $time, received_count,
+             identified_tile[position] < 0 ? "those of no generated tile"
+             : $sformatf("generated tile %0d from beat %0d", identified_tile[position],
+                         identified_beat[position]));
+  endfunction
+
+  function automatic string expected_text(int tile, int beat);
+    string text [2];
+    for (int w = 0; w < 2; w++)
+      text[w] = expected_unmasked(tile, 2 * beat + w) ? "unmasked" : $sformatf("%h", DARK_PIXEL);
+    return {text[1], "_", text[0]};
+  endfunction
+
+  function automatic void check_generated(logic [63:0] data, bit last, bit user);
+    if (expect_tile >= generated_count) begin
+      fail($sformatf("extra beat %h after the last expected tile", data));
+      return;
+    end
+    if (expect_beat == 0)
+      tile_first_time[expect_tile] = $realtime;
+    if (!beat_matches(expect_tile, expect_beat, data) || user !== tile_flagged[expect_tile]
+        || last !== (expect_beat == TILE_BEATS - 1)) begin
+      if (!expect_wrong)
+        fail($sformatf("tile %0d beat %0d: got %h last %0d user %0d, expected %s last %0d user %0d",
+                       expect_tile, expect_beat, data, last, user, expected_text(expect_tile, expect_beat),
+                       expect_beat == TILE_BEATS - 1, tile_flagged[expect_tile]));
+      expect_wrong = 1;
+    end
+    if (received_count < TILE_BEATS)
+      received[received_count++] = {user, data};
+    if (last || expect_beat == TILE_BEATS - 1) begin
+      tile_last_time[expect_tile] = $realtime;
+      identify_received();
+      received_tiles++;
+      received_count = 0;
+      expect_tile++;
+      expect_beat = 0;
+      expect_wrong = 0;
+    end else begin
+      expect_beat++;
+    end
+  endfunction
+
+  // Input beats, with the time each one was taken
+  always @(posedge core_clk)
+    if (generated_run && s_axis_tvalid && s_axis_tready)
+      taken_time[beat_index] = $realtime;
+
   // Host port
-  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_AFTER_VALID} ready_mode_t;
+  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_AFTER_VALID, READY_UNTIL} ready_mode_t;
   ready_mode_t ready_mode = READY_ALWAYS;
+  int ready_until = 0;
   int ready_percent = 60;
   bit holding = 0;
   logic [65:0] held_beat = '0;
@@ -470,7 +673,9 @@
           check_cut_tile();
         if (taken) begin
           check_quality(m_axis_tdata);
-          if (strict) begin
+          if (generated_run) begin
+            check_generated(m_axis_tdata, m_axis_tlast, m_axis_tuser);
+          end else if (strict) begin
             check_strict(m_axis_tdata, m_axis_tlast, m_axis_tuser);
             tile_position = (tile_position + 1) % TILE_BEATS;
           end else begin
@@ -488,6 +693,7 @@
       READY_RANDOM: m_axis_tready <= next_random(random_host) % 100 < ready_percent;
       READY_LOW: m_axis_tready <= 0;
       READY_AFTER_VALID: m_axis_tready <= m_axis_tvalid && !taken;
+      READY_UNTIL: m_axis_tready <= out_count < ready_until;
     endcase
   end
 
@@ -568,8 +774,9 @@
   endtask
 
   // Watchdogs
+  localparam int IDLE_LIMIT = 20_000;
   int idle_core_cycles = 0;
-  int idle_limit = 20_000;
+  int idle_limit = IDLE_LIMIT;
 
   always @(posedge core_clk) begin
     if (m_axis_tvalid || (s_axis_tvalid && s_axis_tready) || !host_rst_n || ready_mode == READY_LOW)
@@ -589,7 +796,24 @@
     finish_run();
   end
 
+  function automatic void open_scenario(string name);
+    scenario = name;
+    failures_before_scenario = failures;
+    $display("[%0t] scenario %s", $time, name);
+  endfunction
+
+  function automatic void close_scenario();
+    automatic bit failed = failures > failures_before_scenario;
+    if (scenario == "")
+      return;
+    if (failed)
+      failed_scenarios = {failed_scenarios, " ", scenario};
+    $display("[%0t] scenario %s %s", $time, scenario, failed ? "failed" : "passed");
+    scenario = "";
+  endfunction
+
   function automatic void finish_run();
+    close_scenario();
     $display("%0d tiles whole, %0d cut tiles closed, %0d beats out, %0d beats in", tiles_whole,
              tiles_closed, out_count, beats_accepted);
     if (strict)
@@ -600,6 +824,8 @@
                quality_failures);
     if (failures == 0)
       $display("BENCH PASS");
+    else if (failed_scenarios != "")
+      $display("BENCH FAIL (%0d errors, failed scenarios:%s)", failures, failed_scenarios);
     else
       $display("BENCH FAIL (%0d errors)", failures);
     $finish;
@@ -858,6 +1084,299 @@
     finish_stream();
   endtask
 
+  // Runs on stimulus made by the bench
+  localparam int THRESHOLD = 1000;
+  // core cycles a tile at the sustained rate with five steps
+  localparam int TILE_PERIOD = 1450;
+  localparam int PAUSE_CYCLES = 80_000;
+  // the specification's cycles beyond four a pop before a tile's first beat leaves
+  localparam int LATENCY_ALLOWANCE = 1440;
+
+  // index of the beat that ends each tile at the input
+  int tile_end_beat [MAX_GENERATED];
+
+  function automatic int cycles_between(real from, real to);
+    return int'((to - from) / core_period);
+  endfunction
+
+  // A time-out fails the run, and the scenario then returns at once
+  task automatic wait_generated_tiles(int count, int limit, string after, output bit done);
+    int waited = 0;
+    while (expect_tile < count && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    done = expect_tile >= count;
+    if (!done)
+      fail($sformatf("time-out: %0d of %0d tiles out %0d core cycles after %s, %0d of %0d input beats taken",
+                     expect_tile, count, limit, after, beats_accepted, in_beats));
+  endtask
+
+  task automatic wait_input_beats(int count, int limit, output bit done);
+    int waited = 0;
+    while (beats_accepted < count && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    done = beats_accepted >= count;
+    if (!done)
+      fail($sformatf("time-out: %0d of %0d input beats taken after %0d core cycles", beats_accepted, count,
+                     limit));
+  endtask
+
+  // no further beat, and every input beat taken
+  task automatic end_generated_run();
+    host_cycles(2000);
+    if (beats_accepted != in_beats)
+      fail($sformatf("%0d input beats taken, expected %0d", beats_accepted, in_beats));
+    if (expect_tile != generated_count || received_count != 0)
+      fail($sformatf("%0d tiles and %0d beats out, expected %0d tiles", expect_tile, received_count,
+                     generated_count));
+  endtask
+
+  // A tile needs no later input. With the host ready, its first beat must leave within four cycles a
+  // pop for each unmasked pixel, plus an allowance, of its last input beat or of the previous tile's last
+  // beat, whichever is later.
+  function automatic void check_latency(int tile);
+    automatic real from = taken_time[tile_end_beat[tile]];
+    automatic int bound = 4 * unmasked_pixels(tile) + LATENCY_ALLOWANCE;
+    automatic string after = "its last input beat";
+    automatic int delay;
+    if (tile > 0 && tile_last_time[tile - 1] > from) begin
+      from = tile_last_time[tile - 1];
+      after = $sformatf("the last beat of tile %0d", tile - 1);
+    end
+    delay = cycles_between(from, tile_first_time[tile]);
+    $display("tile %0d: first beat %0d core cycles after %s, bound %0d", tile, delay, after, bound);
+    if (delay > bound)
+      fail($sformatf("tile %0d began to leave %0d core cycles after %s, bound %0d", tile, delay, after, bound));
+  endfunction
+
+  function automatic void describe_tiles();
+    for (int tile = 0; tile < generated_count; tile++)
+      $display("generated tile %0d: %0d of 1024 pixels unmasked, TUSER %0d", tile, unmasked_pixels(tile),
+               tile_flagged[tile]);
+  endfunction
+
+  // Cut PDV tile. The packet that cuts tile B needs the bank of tile A, which the PDV line may still
+  // hold. A, B padded from pixel 27 and flagged, and C must leave in order without a pause in the input.
+  // B ends at the input with the beat that cuts it. C's last beat is allowed four tile periods from the
+  // first input beat, three for the tiles and one for the pipeline.
+  task automatic run_cut_pdv();
+    int tile_a;
+    int tile_b;
+    int tile_c;
+    int first_beat;
+    int a_last;
+    int c_last;
+    int a_wait;
+    int c_time;
+    bit done;
+    tile_a = define_tile(16, 16, 32, 1024, 0);
+    tile_b = define_tile(10, 0, 32, 27, 1);
+    tile_c = define_tile(8, 24, 32, 1024, 0);
+    start_segment();
+    first_beat = in_beats + 1;
+    add_packet(5, THRESHOLD, 20, 1);
+    add_tile_beats(tile_a, 5, 0, 640);
+    a_last = in_beats;
+    tile_end_beat[tile_a] = a_last;
+    add_packet(5, THRESHOLD, 20, 1);
+    add_tile_beats(tile_b, 5, 0, 17);
+    tile_end_beat[tile_b] = in_beats + 1;
+    add_packet(5, THRESHOLD, 20, 1);
+    add_tile_beats(tile_c, 5, 0, 640);
+    c_last = in_beats;
+    tile_end_beat[tile_c] = c_last;
+    end_segment();
+    describe_tiles();
+
+    power_up();
+    play_limit = 1;
+    wait_generated_tiles(3, 6 * TILE_PERIOD, "the input started", done);
+    if (!done)
+      return;
+    end_generated_run();
+
+    a_wait = cycles_between(taken_time[a_last], tile_first_time[tile_a]);
+    c_time = cycles_between(taken_time[first_beat], tile_last_time[tile_c]);
+    $display("cut_pdv: %0d core cycles from A's last input beat to its first output beat", a_wait);
+    $display("cut_pdv: %0d core cycles from the first input beat to C's last output beat", c_time);
+    $display("cut_pdv: %0d core cycles from C's last input beat to its last output beat",
+             cycles_between(taken_time[c_last], tile_last_time[tile_c]));
+    for (int tile = 0; tile < generated_count; tile++)
+      check_latency(tile);
+    if (c_time > 4 * TILE_PERIOD)
+      fail($sformatf("C's last beat left %0d core cycles after the first input beat, bound %0d", c_time,
+                     4 * TILE_PERIOD));
+  endtask
+
+  // Source pause after a PDV tile. The input stops for 80,000 core cycles after 17 beats of tile B.
+  // A needs no later input, so it must leave whole during the pause. B then follows whole.
+  task automatic run_pause_pdv();
+    int tile_a;
+    int tile_b;
+    int a_last;
+    int b_last;
+    int a_wait;
+    bit done;
+    tile_a = define_tile(16, 16, 32, 1024, 0);
+    tile_b = define_tile(24, 8, 32, 1024, 0);
+    start_segment();
+    add_packet(5, THRESHOLD, 20, 1);
+    add_tile_beats(tile_a, 5, 0, 640);
+    a_last = in_beats;
+    tile_end_beat[tile_a] = a_last;
+    add_packet(5, THRESHOLD, 20, 1);
+    add_tile_beats(tile_b, 5, 0, 17);
+    start_segment();
+    add_tile_beats(tile_b, 5, 17, 623);
+    b_last = in_beats;
+    tile_end_beat[tile_b] = b_last;
+    end_segment();
+    describe_tiles();
+
+    idle_limit = 2 * PAUSE_CYCLES;
+    power_up();
+    play_limit = 1;
+    wait_input_beats(segment_start[1] - 1, 4 * TILE_PERIOD, done);
+    if (!done)
+      return;
+    core_cycles(PAUSE_CYCLES - 1);
+    if (expect_tile == 0)
+      fail($sformatf("tile A not whole out %0d core cycles after its last input beat, with the input paused",
+                     cycles_between(taken_time[a_last], $realtime)));
+
+    play_limit = 2;
+    wait_generated_tiles(2, 6 * TILE_PERIOD, "the input resumed", done);
+    if (!done)
+      return;
+    a_wait = cycles_between(taken_time[a_last], tile_first_time[tile_a]);
+    $display("pause_pdv: %0d core cycles from A's last input beat to its first output beat", a_wait);
+    $display("pause_pdv: %0d core cycles from B's last input beat to its last output beat",
+             cycles_between(taken_time[b_last], tile_last_time[tile_b]));
+    for (int tile = 0; tile < generated_count; tile++)
+      check_latency(tile);
+    end_generated_run();
+  endtask
+
+  // Host reset with only the last beat of the tile being sent on the core side. Three tiles wait,
+  // unwrapped, behind a host that is not ready. The host then takes beats 0 to 493 of tile 0 and holds
+  // beat 494, so that beats 494 to 510 fill the output register and the FIFO, and beat 511 stays in the
+  // core domain. After a host reset the stream must restart with tile 1, then tile 2, both whole, and
+  // m_axis_tvalid must stay low up to the third host edge after the release. Only tile 1 has pixels 0
+  // and 1 unmasked, so its first beat differs from that of the other tiles.
+  task automatic run_reset_host_last();
+    int tiles [3];
+    bit done;
+    tiles[0] = define_tile(16, 16, 4, 1024, 0);
+    tiles[1] = define_tile(1, 1, 4, 1024, 0);
+    tiles[2] = define_tile(26, 27, 4, 1024, 0);
+    start_segment();
+    add_packet(4, THRESHOLD, 1024, 0);
+    foreach (tiles[t])
+      add_tile_beats(tiles[t], 4, 0, 512);
+    end_segment();
+    describe_tiles();
+
+    ready_mode = READY_LOW;
+    power_up();
+    play_limit = 1;
+    wait_input_beats(in_beats, 4 * TILE_PERIOD, done);
+    if (!done)
+      return;
+
+    // time for the last tile's load and unwrap
+    core_cycles(3000);
+
+    ready_until = 494;
+    ready_mode = READY_UNTIL;
+    for (int waited = 0; out_count < 494 && waited < 2 * TILE_PERIOD; waited++)
+      @(posedge core_clk);
+    host_cycles(200);
+    if (!m_axis_tvalid || out_count != 494 || !beat_matches(tiles[0], 494, m_axis_tdata) || m_axis_tlast
+        || m_axis_tuser)
+      fail($sformatf("%0d beats taken, then valid %0d %h last %0d user %0d presented, not beat 494 of tile 0",
+                     out_count, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser));
+
+    #0.3;
+    host_rst_n = 0;
+    $display("[%0t] host reset asserted with beat 494 of tile 0 presented", $time);
+    identify_received();
+    received_tiles++;
+    received_count = 0;
+    expect_tile = tiles[1];
+    expect_beat = 0;
+    expect_wrong = 0;
+    #(RESET_NS);
+    host_rst_n = 1;
+    ready_mode = READY_ALWAYS;
+    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
+      @(posedge host_clk);
+      @(negedge host_clk);
+      if (m_axis_tvalid)
+        fail($sformatf("m_axis_tvalid high after host edge %0d after the release", edge_count));
+    end
+
+    wait_generated_tiles(3, 6 * TILE_PERIOD, "the host reset", done);
+    if (received_tiles > 1)
+      $display("reset_host_last: the first tile after the host reset is %s",
+               identified_tile[1] < 0 ? "no generated tile"
+               : $sformatf("generated tile %0d from beat %0d", identified_tile[1], identified_beat[1]));
+    if (!done)
+      return;
+    end_generated_run();
+  endtask
+
+  // Bench state of the generated runs. The driver must be stopped and the core reset asserted first, so
+  // that no beat of the scenario before is offered or taken.
+  task automatic clear_generated();
+    in_beats = 0;
+    segment_count = 0;
+    out_tiles = 0;
+    generated_count = 0;
+    current_segment = -1;
+    beat_index = 0;
+    segment_active = 0;
+    after_core_reset = 1;
+    beats_accepted = 0;
+    out_count = 0;
+    expect_tile = 0;
+    expect_beat = 0;
+    expect_wrong = 0;
+    received_count = 0;
+    received_tiles = 0;
+    foreach (tile_first_time[tile]) begin
+      tile_first_time[tile] = 0.0;
+      tile_last_time[tile] = 0.0;
+    end
+    ready_mode = READY_ALWAYS;
+    ready_until = 0;
+    idle_limit = IDLE_LIMIT;
+  endtask
+
+  // The three generated scenarios in one run. Both resets are asserted between them, and the next
+  // scenario's power-up holds them for its full length, so each scenario starts from the reset state.
+  // The bench clears its own state while the resets are held.
+  task automatic run_tile_end();
+    string names [3] = '{"cut_pdv", "pause_pdv", "reset_host_last"};
+    foreach (names[n]) begin
+      if (n > 0) begin
+        play_limit = 0;
+        assert_reset(1, 1);
+        @(negedge core_clk);
+        clear_generated();
+      end
+      close_scenario();
+      open_scenario(names[n]);
+      case (names[n])
+        "cut_pdv": run_cut_pdv();
+        "pause_pdv": run_pause_pdv();
+        default: run_reset_host_last();
+      endcase
+    end
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
@@ -876,9 +1395,15 @@
         case_name = "pdv_resets";
         strict = 0;
       end
+      "cut_pdv", "pause_pdv", "reset_host_last": generated_run = 1;
+      "tile_end": begin
+        generated_run = 1;
+        time_limit_ns = 1_500_000.0;
+      end
       default: $fatal(1, "unknown test %s", test);
     endcase
-    load_case();
+    if (!generated_run)
+      load_case();
 
     case (test)
       "workload": run_workload();
@@ -888,6 +1413,10 @@
       "reset_sweep": run_reset_sweep();
       "reset_both": run_reset_both();
       "reset_pdv": run_reset_pdv();
+      "cut_pdv": run_cut_pdv();
+      "pause_pdv": run_pause_pdv();
+      "reset_host_last": run_reset_host_last();
+      "tile_end": run_tile_end();
       default: run_plain();
     endcase
     finish_run();
