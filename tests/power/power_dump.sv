// SAIF of a bench run on a netlist, over the bench's steady state, for the flow's power estimate
`timescale 1ns/1ps

`ifndef POWER_BENCH
`define POWER_BENCH puu_tb
`endif

module power_dump;

  localparam int TILE_BEATS = 512;
  localparam int WINDOW_TILES = 8;

  `POWER_BENCH bench ();

  string saif_file = "activity.saif";
  realtime window_start;
  realtime window_end;

  // The window is the one the workload run reports as steady state: from the last beat of the eighth tile
  // before the last to the last beat of the last tile. The run stops at its end, because Verilator's SAIF
  // ignores $dumpoff and counts until the file is closed.
  initial begin
    void'($value$plusargs("saif=%s", saif_file));
    wait (bench.out_tiles > WINDOW_TILES);
    wait (bench.out_count >= (bench.out_tiles - WINDOW_TILES) * TILE_BEATS);
    window_start = $realtime;
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);

    wait (bench.out_count >= bench.out_tiles * TILE_BEATS);
    window_end = $realtime;
    $display("FIGURE steady_start_ns %0d", int'(window_start));
    $display("FIGURE steady_end_ns %0d", int'(window_end));
    // The SAIF's duration runs from time 0, so the make step puts the window's length in its place.
    $display("SAIF window %0d ps", longint'((window_end - window_start) * 1000.0));
    if (bench.failures == 0)
      $display("POWER RUN PASS: %0d tiles out, %0d in the window", bench.out_tiles, WINDOW_TILES);
    else
      $display("POWER RUN FAIL: %0d errors in the bench", bench.failures);
    $finish;
  end

endmodule
