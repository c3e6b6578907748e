// Unit test of the output path: output mux, FIFO and host stream, fed by four engine models

`timescale 1ns/1ps

// Engine model: tiles e, e+4, e+8 ... of a length fixed by the tile number
module engine_model #(
  parameter int ENGINE = 0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  int unsigned valid_percent,
  output logic        unload_valid,
  input  logic        unload_ready,
  output logic [63:0] unload_data,
  output logic        unload_last,
  output logic        unload_error
);

  int unsigned tile;
  int unsigned beat;

  function automatic int unsigned tile_length(input int unsigned number);
    return (number % 7 == 3) ? 512 : 1 + (number * 37) % 29;
  endfunction

  assign unload_data = {tile[15:0], beat[15:0], 16'(tile * 7 + beat), ~beat[15:0]};
  assign unload_last = beat == tile_length(tile) - 1;
  assign unload_error = (tile * 5) % 7 == 2;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile <= ENGINE;
      beat <= 0;
      unload_valid <= 1'b0;
    end else begin
      if (unload_valid && unload_ready) begin
        if (unload_last) begin
          tile <= tile + 4;
          beat <= 0;
        end else begin
          beat <= beat + 1;
        end
        unload_valid <= $urandom_range(99) < valid_percent;
      end else if (!unload_valid) begin
        unload_valid <= $urandom_range(99) < valid_percent;
      end
    end
  end

endmodule

module tb_back_end;

  localparam logic [63:0] CLOSING_DATA = 64'h0100_0000_0100_0000;

  typedef struct {
    bit          close;
    int unsigned tile;
    int unsigned beat;
  } item_t;

  logic        core_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  realtime     core_half = 3.334;
  realtime     host_half = 5.0;
  realtime     slow_period;

  logic        core_reset_n;
  logic        host_reset_n;
  logic        core_reset_in_host_n;
  logic        host_reset_in_core_n;

  logic [3:0]        unload_valid;
  logic [3:0]        unload_ready;
  logic [3:0][63:0]  unload_data;
  logic [3:0]        unload_last;
  logic [3:0]        unload_error;
  logic              fifo_write;
  logic              fifo_ready;
  logic [65:0]       fifo_write_data;
  logic              host_reset_active;
  logic              fifo_pop;
  logic              fifo_valid;
  logic              fifo_nonempty;
  logic [65:0]       fifo_read_data;
  logic              core_reset_active;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  string       test = "random";
  int unsigned seed = 1;
  bit          verbose = 1'b0;
  int unsigned valid_percent = 70;
  int unsigned ready_percent = 60;
  bit          ready_after_valid = 1'b0;
  bit          long_stalls = 1'b0;
  int unsigned stall_left = 0;
  int unsigned errors = 0;

  // Checker state
  item_t       pending[$];
  int unsigned next_tile = 0;
  int unsigned next_beat = 0;
  bit          resync = 1'b0;
  int          last_complete_tile = -1;
  bit          host_tile_open = 1'b0;
  int unsigned beats = 0;
  int unsigned tiles = 0;
  int unsigned closing_beats = 0;
  int unsigned resyncs = 0;
  bit          held = 1'b0;
  logic [65:0] held_word;

  always #(core_half) core_clk = ~core_clk;
  always #(host_half) host_clk = ~host_clk;

  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_reset_n));
  reset_sync u_host_reset (.clk(host_clk), .rst_n_in(host_rst_n), .test_mode(1'b0), .rst_n_out(host_reset_n));
  reset_sync u_core_reset_in_host (.clk(host_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_reset_in_host_n));
  reset_sync u_host_reset_in_core (.clk(core_clk), .rst_n_in(host_rst_n), .test_mode(1'b0), .rst_n_out(host_reset_in_core_n));

  for (genvar index = 0; index < 4; index++) begin : gen_engine
    engine_model #(.ENGINE(index)) u_engine (
      .core_clk      (core_clk),
      .rst_n         (core_reset_n),
      .valid_percent (valid_percent),
      .unload_valid  (unload_valid[index]),
      .unload_ready  (unload_ready[index]),
      .unload_data   (unload_data[index]),
      .unload_last   (unload_last[index]),
      .unload_error  (unload_error[index])
    );
  end

  output_mux u_output_mux (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .host_reset_active (host_reset_active),
    .unload_valid      (unload_valid),
    .unload_ready      (unload_ready),
    .unload_data       (unload_data),
    .unload_last       (unload_last),
    .unload_error      (unload_error),
    .fifo_write        (fifo_write),
    .fifo_ready        (fifo_ready),
    .fifo_write_data   (fifo_write_data)
  );

  async_fifo u_fifo (
    .scan_en       (1'b0),
    .write_clk     (core_clk),
    .write_rst_n   (core_reset_n),
    .write_clear_n (host_reset_in_core_n),
    .write_valid   (fifo_write),
    .write_ready   (fifo_ready),
    .write_data    (fifo_write_data),
    .write_cleared (host_reset_active),
    .read_clk      (host_clk),
    .read_rst_n    (host_reset_n),
    .read_clear_n  (core_reset_in_host_n),
    .read_pop      (fifo_pop),
    .read_valid    (fifo_valid),
    .read_nonempty (fifo_nonempty),
    .read_data     (fifo_read_data),
    .read_cleared  (core_reset_active)
  );

  host_stream u_host_stream (
    .host_clk          (host_clk),
    .rst_n             (host_reset_n),
    .core_reset_active (core_reset_active),
    .fifo_valid        (fifo_valid),
    .fifo_nonempty     (fifo_nonempty),
    .fifo_data         (fifo_read_data),
    .fifo_pop          (fifo_pop),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser)
  );

  function automatic int unsigned tile_length(input int unsigned number);
    return (number % 7 == 3) ? 512 : 1 + (number * 37) % 29;
  endfunction

  function automatic bit tile_error(input int unsigned number);
    return (number * 5) % 7 == 2;
  endfunction

  // Drop mode: no tile may start while the host reset copy is active
  always @(posedge core_clk) begin
    if (core_reset_n && host_reset_active && u_output_mux.input_accept && unload_data[u_output_mux.engine][47:32] == 16'd0) begin
      $display("ERROR %0t: the mux started tile %0d during a host reset", $time, unload_data[u_output_mux.engine][63:48]);
      errors++;
    end
  end

  // Host sink
  always @(posedge host_clk) begin
    if (long_stalls) begin
      if (stall_left == 0) begin
        stall_left <= $urandom_range(1, 2000);
        m_axis_tready <= ~m_axis_tready;
      end else begin
        stall_left <= stall_left - 1;
      end
    end else if (ready_after_valid) begin
      m_axis_tready <= m_axis_tvalid && !m_axis_tready && ($urandom_range(99) < ready_percent);
    end else begin
      m_axis_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // Port rules
  always @(posedge host_clk) begin
    if (!host_rst_n && m_axis_tvalid) begin
      $display("ERROR %0.3f: m_axis_tvalid high during host reset", $realtime);
      errors++;
    end
    if (held && host_rst_n) begin
      if (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_word) begin
        $display("ERROR %0t: beat withdrawn or changed before the transfer", $time);
        errors++;
      end
    end
    held <= m_axis_tvalid && !m_axis_tready;
    held_word <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  end

  // Stream contents
  always @(posedge host_clk) begin
    item_t expect_item;
    bit    from_generator;
    if (m_axis_tvalid && m_axis_tready) begin
      beats++;
      from_generator = 1'b0;
      if (pending.size() != 0) begin
        expect_item = pending.pop_front();
      end else if (resync) begin
        expect_item.close = 1'b0;
        expect_item.tile = m_axis_tdata[63:48];
        expect_item.beat = 0;
        if (int'(expect_item.tile) <= last_complete_tile) begin
          $display("ERROR %0t: tile %0d after a host reset, %0d was already complete", $time, expect_item.tile, last_complete_tile);
          errors++;
        end
        resync = 1'b0;
        resyncs++;
        from_generator = 1'b1;
      end else begin
        from_generator = 1'b1;
        expect_item.close = 1'b0;
        expect_item.tile = next_tile;
        expect_item.beat = next_beat;
      end
      if (expect_item.close) begin
        closing_beats++;
        if (m_axis_tdata != CLOSING_DATA || !m_axis_tlast || !m_axis_tuser) begin
          $display("ERROR %0t: expected the closing beat, got %h last %b user %b", $time, m_axis_tdata, m_axis_tlast, m_axis_tuser);
          errors++;
        end
      end else begin
        if (m_axis_tdata != {expect_item.tile[15:0], expect_item.beat[15:0], 16'(expect_item.tile * 7 + expect_item.beat), ~expect_item.beat[15:0]}
            || m_axis_tlast != (expect_item.beat == tile_length(expect_item.tile) - 1)
            || m_axis_tuser != tile_error(expect_item.tile)) begin
          $display("ERROR %0t: got %h last %b user %b, expected tile %0d beat %0d", $time, m_axis_tdata, m_axis_tlast, m_axis_tuser,
                   expect_item.tile, expect_item.beat);
          errors++;
        end
        if (from_generator) begin
          if (expect_item.beat == tile_length(expect_item.tile) - 1) begin
            next_tile = expect_item.tile + 1;
            next_beat = 0;
          end else begin
            next_tile = expect_item.tile;
            next_beat = expect_item.beat + 1;
          end
        end
      end
      if (m_axis_tlast) begin
        tiles++;
        if (!expect_item.close) begin
          last_complete_tile = expect_item.tile;
        end
      end
      host_tile_open = !m_axis_tlast;
    end
  end

  // Core reset: the beat on the port completes, a tile left open is closed, tiles restart at 0
  always @(negedge core_rst_n) begin
    item_t keep;
    item_t closing;
    bit open;
    if (verbose) $display("%0.3f core reset, tvalid %b", $realtime, m_axis_tvalid);
    open = host_tile_open;
    if (m_axis_tvalid && host_rst_n) begin
      if (pending.size() != 0) begin
        keep = pending[0];
      end else begin
        keep.close = 1'b0;
        keep.tile = next_tile;
        keep.beat = next_beat;
      end
      pending.delete();
      pending.push_back(keep);
      open = !m_axis_tlast;
    end else begin
      pending.delete();
    end
    if (open && host_rst_n) begin
      closing.close = 1'b1;
      closing.tile = 0;
      closing.beat = 0;
      pending.push_back(closing);
    end
    next_tile = 0;
    next_beat = 0;
    last_complete_tile = -1;
  end

  // Host reset: everything not yet taken is lost, and the stream restarts on a tile boundary
  always @(negedge host_rst_n) begin
    if (verbose) $display("%0.3f host reset, tvalid %b", $realtime, m_axis_tvalid);
    pending.delete();
    resync = 1'b1;
    host_tile_open = 1'b0;
  end

  // Clock edges fall on even picoseconds and reset edges on odd ones, so they never coincide
  task automatic wait_slow(input int cycles);
    realtime now;
    #(cycles * slow_period + $urandom_range(999) * 0.001);
    now = $realtime;
    if (longint'(now * 1000.0) % 2 == 0) begin
      #0.001;
    end
  endtask

  task automatic reset_pulse(input int kind, input int length);
    if (kind != 1) core_rst_n = 1'b0;
    if (kind != 0) host_rst_n = 1'b0;
    wait_slow(length);
    core_rst_n = 1'b1;
    wait_slow($urandom_range(2));
    host_rst_n = 1'b1;
  endtask

  initial begin
    int unsigned events;
    int unsigned tiles_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    if (seed > 1) begin
      core_half = 0.002 * $urandom_range(750, 6250);
      host_half = 0.002 * $urandom_range(750, 6250);
    end
    slow_period = 2.0 * ((core_half > host_half) ? core_half : host_half);
    ready_after_valid = test == "ready_after_valid";
    long_stalls = test == "backpressure";
    $display("test %s, seed %0d: core period %0.3f ns, host period %0.3f ns", test, seed, 2.0 * core_half, 2.0 * host_half);

    wait_slow(20);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    events = 0;

    if (test == "core_reset" || test == "host_reset" || test == "resets") begin
      for (int index = 0; index < 40; index++) begin
        valid_percent = $urandom_range(30, 100);
        ready_percent = $urandom_range(20, 100);
        wait_slow($urandom_range(50, 1500));
        if (test == "core_reset") begin
          reset_pulse(0, $urandom_range(16, 40));
        end else if (test == "host_reset") begin
          // Some host resets last several tiles
          reset_pulse(1, (index % 4 == 0) ? $urandom_range(1000, 3000) : $urandom_range(16, 40));
        end else begin
          reset_pulse($urandom_range(2), $urandom_range(16, 60));
        end
        events++;
      end
    end else begin
      wait_slow(20000);
    end

    // Every tile must keep flowing after the last reset
    long_stalls = 1'b0;
    ready_after_valid = test == "ready_after_valid";
    ready_percent = 70;
    valid_percent = 80;
    tiles_before = tiles;
    wait_slow(6000);
    if (tiles < tiles_before + 20) begin
      $display("ERROR: only %0d tiles after the last reset", tiles - tiles_before);
      errors++;
    end
    if (pending.size() != 0) begin
      $display("ERROR: %0d expected beats never came", pending.size());
      errors++;
    end
    $display("beats %0d, tiles %0d, closing beats %0d, restarts after host reset %0d, resets %0d",
             beats, tiles, closing_beats, resyncs, events);
    if (test == "core_reset" && closing_beats == 0) begin
      $display("ERROR: no closing beat was seen");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
