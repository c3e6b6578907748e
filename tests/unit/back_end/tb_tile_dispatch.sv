// Unit test of tile dispatch: random tiles against four engine models

`timescale 1ns/1ps

module tb_tile_dispatch;

  typedef struct {
    int unsigned tile;
    logic [15:0] phase;
    logic [7:0]  key;
    logic        mask;
    logic        last;
  } pixel_t;

  typedef struct {
    int unsigned tile;
    logic [9:0]  pixel;
    logic        none;
    logic        error;
  } start_t;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [15:0] pix_phase = '0;
  logic [7:0]  pix_key = '0;
  logic        pix_mask = 1'b0;
  logic        pix_last = 1'b0;
  logic        pix_error = 1'b0;
  logic [3:0]  load_valid;
  logic [3:0]  load_ready = '0;
  logic [15:0] load_phase;
  logic [7:0]  load_key;
  logic        load_mask;
  logic        load_last;
  logic [3:0]  start_valid;
  logic [3:0]  start_ready = '0;
  logic [9:0]  start_pixel;
  logic        start_none;
  logic        start_error;

  string       test = "random";
  int unsigned seed = 1;
  int unsigned errors = 0;
  int unsigned tiles_sent = 0;
  int unsigned tiles_started = 0;
  int unsigned none_tiles = 0;
  int unsigned tie_tiles = 0;
  int unsigned pixels_loaded = 0;

  pixel_t      expected_pixels[4][$];
  start_t      expected_starts[4][$];
  bit          waiting_start[4];
  int unsigned ready_percent[4];
  int unsigned stall_left[4];

  always #3.333 core_clk = ~core_clk;

  tile_dispatch dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_phase   (pix_phase),
    .pix_key     (pix_key),
    .pix_mask    (pix_mask),
    .pix_last    (pix_last),
    .pix_error   (pix_error),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_phase  (load_phase),
    .load_key    (load_key),
    .load_mask   (load_mask),
    .load_last   (load_last),
    .start_valid (start_valid),
    .start_ready (start_ready),
    .start_pixel (start_pixel),
    .start_none  (start_none),
    .start_error (start_error)
  );

  // Tile generator with its expected start
  task automatic send_tile(input int unsigned tile);
    int unsigned length;
    int unsigned mask_percent;
    int unsigned key_range;
    int unsigned style;
    bit          found;
    bit          tie;
    logic [7:0]  best_key;
    start_t      start;
    pixel_t      pixel;
    pixel_t      pixels[$];

    style = $urandom_range(9);
    length = ($urandom_range(4) == 0) ? 1024 : $urandom_range(1, 80);
    mask_percent = (style < 3) ? 0 : (style < 6) ? 40 : (style < 8) ? 95 : 100;
    key_range = (test == "ties" || style % 2 == 0) ? 1 : 255;
    if (test == "masked") begin
      mask_percent = (style < 5) ? 100 : 90;
    end
    found = 1'b0;
    tie = 1'b0;
    best_key = '0;
    start.tile = tile;
    start.pixel = '0;
    start.error = $urandom_range(1);

    for (int unsigned index = 0; index < length; index++) begin
      pixel.tile = tile;
      pixel.phase = $urandom;
      pixel.key = $urandom_range(key_range);
      pixel.mask = $urandom_range(99) < mask_percent;
      pixel.last = index == length - 1;
      if (!pixel.mask) begin
        if (!found || pixel.key > best_key) begin
          found = 1'b1;
          best_key = pixel.key;
          start.pixel = index;
        end else if (pixel.key == best_key) begin
          tie = 1'b1;
        end
      end
      pixels.push_back(pixel);
      expected_pixels[tile % 4].push_back(pixel);
    end
    start.none = !found;
    expected_starts[tile % 4].push_back(start);

    // Inputs change on the falling edge, and pix_ready is a flop, so it holds until the next rise
    foreach (pixels[index]) begin
      pix_valid = 1'b1;
      pix_phase = pixels[index].phase;
      pix_key = pixels[index].key;
      pix_mask = pixels[index].mask;
      pix_last = pixels[index].last;
      pix_error = pixels[index].last ? start.error : 1'($urandom_range(1));
      while (!pix_ready) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
      if ($urandom_range(3) == 0) begin
        pix_valid = 1'b0;
        repeat ($urandom_range(3)) @(negedge core_clk);
      end
    end
    pix_valid = 1'b0;
    tiles_sent++;
    if (!found) none_tiles++;
    if (tie) tie_tiles++;
  endtask

  // Engine models
  for (genvar engine = 0; engine < 4; engine++) begin : gen_engine
    always @(posedge core_clk) begin
      pixel_t expect_pixel;
      start_t expect_start;
      if (rst_n && start_valid[engine] && !waiting_start[engine]) begin
        $display("ERROR %0t: engine %0d start_valid without a loaded tile", $time, engine);
        errors++;
      end
      if (rst_n && load_valid[engine] && load_ready[engine]) begin
        pixels_loaded++;
        if (waiting_start[engine]) begin
          $display("ERROR %0t: engine %0d loaded before its start", $time, engine);
          errors++;
        end
        if (expected_pixels[engine].size() == 0) begin
          $display("ERROR %0t: engine %0d got a pixel of another engine's tile", $time, engine);
          errors++;
        end else begin
          expect_pixel = expected_pixels[engine].pop_front();
          if (load_phase != expect_pixel.phase || load_key != expect_pixel.key || load_mask != expect_pixel.mask || load_last != expect_pixel.last) begin
            $display("ERROR %0t: engine %0d tile %0d pixel mismatch", $time, engine, expect_pixel.tile);
            errors++;
          end
          if (load_last) begin
            waiting_start[engine] = 1'b1;
          end
        end
      end
      if (rst_n && start_valid[engine] && start_ready[engine]) begin
        if (!waiting_start[engine] || expected_starts[engine].size() == 0) begin
          $display("ERROR %0t: engine %0d start before its last pixel", $time, engine);
          errors++;
        end else begin
          expect_start = expected_starts[engine].pop_front();
          if (start_none != expect_start.none || start_error != expect_start.error || (!expect_start.none && start_pixel != expect_start.pixel)) begin
            $display("ERROR %0t: engine %0d tile %0d start %0d none %b error %b, expected %0d %b %b", $time, engine, expect_start.tile,
                     start_pixel, start_none, start_error, expect_start.pixel, expect_start.none, expect_start.error);
            errors++;
          end
          tiles_started++;
        end
        waiting_start[engine] = 1'b0;
      end
      if (stall_left[engine] != 0) begin
        stall_left[engine] <= stall_left[engine] - 1;
        load_ready[engine] <= 1'b0;
      end else begin
        if ($urandom_range(999) == 0) begin
          stall_left[engine] <= $urandom_range(50, 400);
        end
        load_ready[engine] <= !waiting_start[engine] && ($urandom_range(99) < ready_percent[engine]);
      end
      start_ready[engine] <= $urandom_range(99) < 40;
    end
  end

  // Load buses: at most one engine at a time
  always @(posedge core_clk) begin
    if (rst_n && !$onehot0(load_valid)) begin
      $display("ERROR %0t: load_valid %b", $time, load_valid);
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    void'($urandom(seed));
    for (int engine = 0; engine < 4; engine++) begin
      ready_percent[engine] = $urandom_range(30, 100);
      stall_left[engine] = 0;
      waiting_start[engine] = 1'b0;
    end
    repeat (5) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    for (int unsigned tile = 0; tile < 160; tile++) begin
      send_tile(tile);
    end
    repeat (3000) @(negedge core_clk);
    for (int engine = 0; engine < 4; engine++) begin
      if (expected_pixels[engine].size() != 0 || expected_starts[engine].size() != 0) begin
        $display("ERROR: engine %0d still expects %0d pixels and %0d starts", engine, expected_pixels[engine].size(), expected_starts[engine].size());
        errors++;
      end
    end
    $display("tiles %0d, started %0d, all masked %0d, with ties %0d, pixels %0d", tiles_sent, tiles_started, none_tiles, tie_tiles, pixels_loaded);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
