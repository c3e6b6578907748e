// Unit test of the front end against the reference model's pixels

`timescale 1ns/1ps

module tb_front_end;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_PIXELS = 65536;

  logic         core_clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         pix_valid;
  logic         pix_ready;
  logic [15:0]  pix_phase;
  logic [7:0]   pix_key;
  logic         pix_mask;
  logic         pix_last;
  logic         pix_error;

  logic [131:0] beats [MAX_BEATS];
  logic [31:0]  pixels [MAX_PIXELS];
  logic [31:0]  counts [3];

  string        data;
  int           seed;
  int           valid_percent;
  int           ready_percent;
  int           beat_count;
  int           pixel_count;
  int           sent;
  int           received;
  int           failures;
  int           cycle;
  int           stall_left;
  int           last_tile_cycle;
  int           tile_number;
  int           slowest_tile;
  logic         held_valid;
  logic [26:0]  held_word;
  logic [26:0]  output_word;

  front_end dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_phase     (pix_phase),
    .pix_key       (pix_key),
    .pix_mask      (pix_mask),
    .pix_last      (pix_last),
    .pix_error     (pix_error)
  );

  assign output_word = {pix_error & pix_last, pix_last, pix_mask, pix_key, pix_phase};

  initial begin
    core_clk = 1'b0;
    forever #3.333 core_clk = ~core_clk;
  end

  // Set-up
  initial begin
    if (!$value$plusargs("data=%s", data)) begin
      $fatal(1, "no +data= prefix");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("valid_percent=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 100;
    void'($urandom(seed));
    $readmemh({data, "_counts.hex"}, counts);
    beat_count = counts[0];
    pixel_count = counts[1];
    $readmemh({data, "_beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({data, "_pixels.hex"}, pixels, 0, pixel_count - 1);
    $display("%0d beats, %0d pixels, valid %0d%%, ready %0d%%", beat_count, pixel_count, valid_percent,
             ready_percent);

    rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    rst_n <= 1'b1;
  end

  // Input stream, with random gaps
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 0;
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 1'b0;
      s_axis_tuser <= 1'b0;
    end else begin
      automatic int next = sent;
      if (s_axis_tvalid && s_axis_tready) begin
        next = sent + 1;
      end
      sent <= next;
      if (!s_axis_tvalid || s_axis_tready) begin
        if (next < beat_count && ($urandom_range(99) < valid_percent)) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= beats[next][127:0];
          s_axis_tlast <= beats[next][128];
          s_axis_tuser <= beats[next][129];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // Pixel ready, with random and long stalls
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      stall_left <= 0;
    end else if (stall_left > 0) begin
      pix_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if (ready_percent < 100 && $urandom_range(999) == 0) begin
      pix_ready <= 1'b0;
      stall_left <= $urandom_range(300, 20);
    end else begin
      pix_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // Pixel check
  always @(posedge core_clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (held_valid && !pix_valid) begin
        $display("ERROR pixel %0d: pix_valid fell before the transfer", received);
        failures <= failures + 1;
      end
      if (held_valid && pix_valid && held_word != output_word) begin
        $display("ERROR pixel %0d: pixel changed before the transfer", received);
        failures <= failures + 1;
      end
      held_valid <= pix_valid && !pix_ready;
      held_word <= output_word;

      if (pix_valid && pix_ready) begin
        if (received >= pixel_count) begin
          $display("ERROR extra pixel %0d", received);
          failures <= failures + 1;
        end else begin
          automatic logic [31:0] expected = pixels[received];
          if (output_word != expected[26:0]) begin
            if (failures < 20) begin
              $display("ERROR tile %0d pixel %0d: phase %h key %0d mask %b last %b error %b", received / 1024,
                       received % 1024, pix_phase, pix_key, pix_mask, pix_last, pix_error & pix_last);
              $display("  expected phase %h key %0d mask %b last %b error %b", expected[15:0], expected[23:16],
                       expected[24], expected[25], expected[26]);
            end
            failures <= failures + 1;
          end
        end
        if (pix_last) begin
          if (tile_number > 0 && cycle - last_tile_cycle > slowest_tile) begin
            slowest_tile <= cycle - last_tile_cycle;
          end
          $display("tile %0d left at cycle %0d, %0d cycles after the last", tile_number, cycle,
                   cycle - last_tile_cycle);
          last_tile_cycle <= cycle;
          tile_number <= tile_number + 1;
        end
        received <= received + 1;
      end
    end else begin
      cycle <= 0;
      received <= 0;
      failures <= 0;
      held_valid <= 1'b0;
      tile_number <= 0;
      last_tile_cycle <= 0;
      slowest_tile <= 0;
    end
  end

  // End and watchdog
  initial begin
    @(posedge rst_n);
    while (received < pixel_count && cycle < 40 * pixel_count + 100000) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    $display("FIGURE slowest_tile_cycles %0d", slowest_tile);
    if (received != pixel_count) begin
      $display("ERROR received %0d of %0d pixels by cycle %0d", received, pixel_count, cycle);
      $display("BENCH FAIL");
    end else if (counts[2] != 0 && slowest_tile > counts[2]) begin
      $display("ERROR a tile took %0d cycles at the output, allowed %0d", slowest_tile, counts[2]);
      $display("BENCH FAIL");
    end else if (failures != 0) begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end else begin
      $display("%0d pixels in %0d tiles checked", received, tile_number);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
