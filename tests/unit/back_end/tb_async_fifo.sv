// Unit test of the output FIFO: random clock ratio, random traffic and random resets of either side

`timescale 1ns/1ps

module tb_async_fifo;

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

  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [65:0] write_data;
  logic        write_cleared;
  logic        read_pop = 1'b0;
  logic        read_valid;
  logic        read_nonempty;
  logic [65:0] read_data;
  logic        read_cleared;

  int unsigned write_percent = 50;
  int unsigned read_percent = 50;
  bit          traffic = 1'b1;
  int unsigned write_count = 0;
  int unsigned expected[$];
  bit          discarding = 1'b0;
  int unsigned reads = 0;
  int unsigned full_cycles = 0;
  int unsigned errors = 0;
  int unsigned seed = 1;
  bit          verbose = 1'b0;

  always #(core_half) core_clk = ~core_clk;
  always #(host_half) host_clk = ~host_clk;

  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_reset_n));
  reset_sync u_host_reset (.clk(host_clk), .rst_n_in(host_rst_n), .test_mode(1'b0), .rst_n_out(host_reset_n));
  reset_sync u_core_reset_in_host (.clk(host_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_reset_in_host_n));
  reset_sync u_host_reset_in_core (.clk(core_clk), .rst_n_in(host_rst_n), .test_mode(1'b0), .rst_n_out(host_reset_in_core_n));

  async_fifo dut (
    .scan_en       (1'b0),
    .write_clk     (core_clk),
    .write_rst_n   (core_reset_n),
    .write_clear_n (host_reset_in_core_n),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_data    (write_data),
    .write_cleared (write_cleared),
    .read_clk      (host_clk),
    .read_rst_n    (host_reset_n),
    .read_clear_n  (core_reset_in_host_n),
    .read_pop      (read_pop),
    .read_valid    (read_valid),
    .read_nonempty (read_nonempty),
    .read_data     (read_data),
    .read_cleared  (read_cleared)
  );

  assign write_data = {2'b10, write_count, ~write_count};

  // Writer and model
  always @(posedge core_clk) begin
    if (write_valid && write_ready) begin
      if (!discarding) begin
        expected.push_back(write_count);
      end
      write_count <= write_count + 1;
    end
    if (write_cleared) begin
      discarding = 1'b0;
    end
    if (!write_ready && !write_cleared && core_reset_n) begin
      full_cycles++;
    end
    write_valid <= traffic && ($urandom_range(99) < write_percent);
  end

  // Reader and check
  always @(posedge host_clk) begin
    if (read_pop && read_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR %0t: stale word %h read from an empty FIFO", $time, read_data);
        errors++;
      end else begin
        if (read_data != {2'b10, expected[0], ~expected[0]}) begin
          $display("ERROR %0t: read %h, expected word %0d", $time, read_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      reads++;
    end
    if (read_valid && (!host_reset_n || !core_reset_in_host_n || read_cleared)) begin
      $display("ERROR %0t: read_valid during a reset", $time);
      errors++;
    end
    read_pop <= !traffic || ($urandom_range(99) < read_percent);
  end

  // A reset of either side loses every word not yet read
  always @(negedge core_rst_n) begin
    if (verbose) $display("%0t core reset, %0d words lost, write count %0d", $time, expected.size(), write_count);
    expected.delete();
  end

  always @(negedge host_rst_n) begin
    if (verbose) $display("%0t host reset, %0d words lost, write count %0d", $time, expected.size(), write_count);
    expected.delete();
    discarding = 1'b1;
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

  task automatic pick_rates();
    int unsigned mode;
    mode = $urandom_range(3);
    case (mode)
      0: begin write_percent = 90; read_percent = 10; end
      1: begin write_percent = 10; read_percent = 90; end
      2: begin write_percent = 100; read_percent = 100; end
      default: begin write_percent = $urandom_range(100); read_percent = $urandom_range(100); end
    endcase
  endtask

  initial begin
    int unsigned kind;
    int unsigned length;
    int unsigned events;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    core_half = 0.002 * $urandom_range(625, 6250);
    host_half = 0.002 * $urandom_range(625, 6250);
    if (seed % 5 == 0) begin
      host_half = core_half;
    end
    slow_period = 2.0 * ((core_half > host_half) ? core_half : host_half);
    events = 40;
    $display("seed %0d: core period %0.3f ns, host period %0.3f ns", seed, 2.0 * core_half, 2.0 * host_half);

    wait_slow(20);
    core_rst_n = 1'b1;
    wait_slow($urandom_range(3));
    host_rst_n = 1'b1;

    for (int index = 0; index < events; index++) begin
      pick_rates();
      wait_slow($urandom_range(20, 400));
      kind = $urandom_range(2);
      length = $urandom_range(16, 40);
      if (kind != 1) core_rst_n = 1'b0;
      if (kind != 0) host_rst_n = 1'b0;
      wait_slow(length);
      core_rst_n = 1'b1;
      wait_slow($urandom_range(2));
      host_rst_n = 1'b1;
    end

    // Drain
    pick_rates();
    wait_slow(400);
    traffic = 1'b0;
    wait_slow(60);
    if (expected.size() != 0) begin
      $display("ERROR: %0d written words never read", expected.size());
      errors++;
    end
    if (reads < 1000) begin
      $display("ERROR: only %0d reads", reads);
      errors++;
    end
    $display("reads %0d, writes %0d, cycles at full %0d", reads, write_count, full_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
