// Unwrap engine testbench: tiles back to back through one engine, every pixel word checked
`timescale 1ns / 1ps

module tb_unwrap_engine;

  localparam int MaxTiles = 64;
  localparam int Pixels = 1024;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load_valid = 1'b0;
  logic        load_ready;
  logic [15:0] load_phase = '0;
  logic [7:0]  load_key = '0;
  logic        load_mask = 1'b0;
  logic        load_last = 1'b0;
  logic        start_valid = 1'b0;
  logic        start_ready;
  logic [9:0]  start_pixel = '0;
  logic        start_none = 1'b0;
  logic        start_error = 1'b0;
  logic        unload_valid;
  logic        unload_ready = 1'b0;
  logic [63:0] unload_data;
  logic        unload_last;
  logic        unload_error;

  always #3.333 clk = ~clk;

  unwrap_engine dut (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_phase   (load_phase),
    .load_key     (load_key),
    .load_mask    (load_mask),
    .load_last    (load_last),
    .start_valid  (start_valid),
    .start_ready  (start_ready),
    .start_pixel  (start_pixel),
    .start_none   (start_none),
    .start_error  (start_error),
    .unload_valid (unload_valid),
    .unload_ready (unload_ready),
    .unload_data  (unload_data),
    .unload_last  (unload_last),
    .unload_error (unload_error)
  );

  // Cases
  logic [24:0] pixels [MaxTiles * Pixels];
  logic [31:0] expected [MaxTiles * Pixels];
  logic [15:0] tile_info [MaxTiles];
  logic [15:0] tile_count [1];
  int tiles;
  string cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "build/unit/engine";
    end
    $readmemh({cases, "/pixels.hex"}, pixels);
    $readmemh({cases, "/expected.hex"}, expected);
    $readmemh({cases, "/tiles.hex"}, tile_info);
    $readmemh({cases, "/count.hex"}, tile_count);
    tiles = int'(tile_count[0]);
  end

  function automatic logic gaps(int tile);
    return tile_info[tile][12];
  endfunction

  function automatic logic backpressure(int tile);
    return tile_info[tile][13];
  endfunction

  // Cycle count and per-tile marks
  longint cycle = 0;
  longint start_cycle [MaxTiles];
  longint first_beat_cycle [MaxTiles];
  longint load_begin_cycle [MaxTiles];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load and start side
  int load_tile = 0;
  int load_pixel = 0;
  logic starting = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      automatic int tile = load_tile;
      automatic int pixel = load_pixel;
      automatic logic in_start = starting;

      if (load_valid && load_ready) begin
        if (pixel == 0) begin
          load_begin_cycle[tile] = cycle;
        end
        pixel++;
        if (pixel == Pixels) begin
          in_start = 1'b1;
        end
      end
      if (start_valid && start_ready) begin
        start_cycle[tile] = cycle;
        in_start = 1'b0;
        tile++;
        pixel = 0;
      end

      load_valid <= 1'b0;
      start_valid <= 1'b0;
      if (tile < tiles && in_start) begin
        start_valid <= start_valid || $urandom_range(3) == 0;
        start_pixel <= tile_info[tile][9:0];
        start_none <= tile_info[tile][10];
        start_error <= tile_info[tile][11];
      end else if (tile < tiles && (!gaps(tile) || $urandom_range(4) != 0)) begin
        load_valid <= 1'b1;
        load_phase <= pixels[tile * Pixels + pixel][15:0];
        load_key <= pixels[tile * Pixels + pixel][23:16];
        load_mask <= pixels[tile * Pixels + pixel][24];
        load_last <= pixel == Pixels - 1;
      end

      load_tile <= tile;
      load_pixel <= pixel;
      starting <= in_start;
    end
  end

  // Unload side
  int unload_tile = 0;
  int beat = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      automatic int tile = unload_tile;

      if (unload_valid && unload_ready) begin
        automatic logic [63:0] want = {expected[tile * Pixels + 2 * beat + 1], expected[tile * Pixels + 2 * beat]};
        if (beat == 0) begin
          first_beat_cycle[tile] = cycle;
        end
        if (unload_data !== want || unload_last !== (beat == 511) || unload_error !== tile_info[tile][11]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH tile %0d beat %0d: got %016h last %0b error %0b, want %016h", tile, beat, unload_data,
                     unload_last, unload_error, want);
          end
        end
        beat++;
        if (beat == 512) begin
          beat = 0;
          tile++;
        end
      end

      unload_ready <= tile < tiles && (!backpressure(tile) || $urandom_range(2) == 0);
      unload_tile <= tile;
    end
  end

  // Sequence, report and watchdog
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (tiles > 0 && unload_tile == tiles);
    repeat (4) @(posedge clk);
    for (int t = 0; t < tiles; t++) begin
      automatic int reached = 0;
      for (int i = 0; i < Pixels; i++) begin
        reached += int'(!expected[t * Pixels + i][24]);
      end
      $display("tile %2d: %4d pixels reached, start to first beat %5d cycles (%4.2f a pixel), load %5d, period %5d",
               t, reached, first_beat_cycle[t] - start_cycle[t],
               reached > 0 ? real'(first_beat_cycle[t] - start_cycle[t]) / reached : 0.0,
               start_cycle[t] - load_begin_cycle[t], t > 0 ? start_cycle[t] - start_cycle[t - 1] : 0);
    end
    if (load_valid || start_valid || unload_valid) begin
      errors++;
      $display("handshake left open after the last tile");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #(6.666 * 8000 * MaxTiles);
    $display("BENCH FAIL: watchdog, unloaded %0d of %0d tiles", unload_tile, tiles);
    $finish;
  end

endmodule
