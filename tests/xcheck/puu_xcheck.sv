// Four-state reset check of the PUU ports
`timescale 1ns/1ps

module puu_xcheck;

  localparam real RESET_NS = 160.0;
  localparam int CONFIG_STEPS = 4;
  localparam int TILE_BEATS = 48;
  localparam int OUTPUT_BEATS = 512;
  localparam int TIME_LIMIT_CYCLES = 40000;

  // Clocks
  logic core_clk = 0;
  logic host_clk = 0;

  initial begin
    #1.3;
    forever begin
      core_clk = 1;
      #3.333;
      core_clk = 0;
      #3.333;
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
  logic         core_rst_n = 'x;
  logic         host_rst_n = 'x;
  logic [127:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tlast = 'x;
  logic         s_axis_tuser = 'x;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 0;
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
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'bx),
    .scan_out      (scan_out)
  );

  // Port checks
  // Checking starts on the last core edge inside the reset, where every register behind a port has been
  // cleared for 16 cycles of the slower clock.
  bit checking = 0;
  int tready_unknown = 0;
  int host_unknown = 0;
  int data_unknown = 0;
  int output_beats = 0;
  bit output_last = 0;

  always @(negedge core_clk) begin
    if (checking && $isunknown(s_axis_tready)) begin
      if (tready_unknown < 5)
        $display("%t: s_axis_tready is %b", $realtime, s_axis_tready);
      tready_unknown++;
    end
  end

  always @(negedge host_clk) begin
    if (checking && $isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
      if (host_unknown < 5)
        $display("%t: m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %b", $realtime,
                 m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      host_unknown++;
    end
    if (checking && m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
      if (data_unknown < 5)
        $display("%t: m_axis_tdata %h while m_axis_tvalid is 1", $realtime, m_axis_tdata);
      data_unknown++;
    end
  end

  always @(posedge host_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      output_beats++;
      if (m_axis_tlast === 1'b1)
        output_last = 1;
    end
  end

  // Host side: not ready through the reset and a few cycles after, then ready at random
  initial begin
    @(posedge core_rst_n);
    repeat (6) @(posedge host_clk);
    forever begin
      @(posedge host_clk);
      #1 m_axis_tready = ($urandom_range(3) != 0);
    end
  end

  // Input beats
  task automatic send_beat(input logic [127:0] data, input logic last, input logic user);
    while ($urandom_range(3) == 0) begin
      @(posedge core_clk);
    end
    #1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_axis_tvalid = 1;
    do @(posedge core_clk); while (s_axis_tready !== 1'b1);
    #1;
    s_axis_tvalid = 0;
    s_axis_tdata = 'x;
    s_axis_tlast = 'x;
    s_axis_tuser = 'x;
  endtask

  function automatic logic [127:0] weights(input int values[4]);
    logic [127:0] beat = '0;
    for (int k = 0; k < 4; k++)
      beat[16 * k +: 16] = 16'(values[k]);
    return beat;
  endfunction

  // Standard four steps, a low threshold and unit scale, then a tile cut short by TLAST
  task automatic send_burst();
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = 4'(CONFIG_STEPS);
    beat[31:16] = 16'd200;
    beat[47:32] = 16'd1024;
    send_beat(beat, 1'b0, 1'b1);
    send_beat(weights('{0, -16384, 0, 16384}), 1'b0, 1'b1);
    send_beat(weights('{16384, 0, -16384, 0}), 1'b1, 1'b1);

    for (int i = 0; i < TILE_BEATS; i++) begin
      for (int w = 0; w < 8; w++)
        beat[16 * w +: 16] = 16'($urandom_range(60000, 2000));
      send_beat(beat, i == TILE_BEATS - 1, 1'b0);
    end
  endtask

  // Sequence
  int failed = 0;
  int passed = 0;

  task automatic verdict(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    real reset_end;
    $timeformat(-9, 1, " ns", 12);

    // Both resets from the unknown start, ahead of the first clock edge, for the minimum length
    #0.5;
    core_rst_n = 0;
    host_rst_n = 0;
    reset_end = $realtime + RESET_NS;
    while ($realtime + 6.666 < reset_end)
      @(posedge core_clk);
    #1 checking = 1;
    #(reset_end - $realtime);
    core_rst_n = 1;
    host_rst_n = 1;

    repeat (20) @(posedge core_clk);
    send_burst();

    fork
      begin
        wait (output_last);
        repeat (30) @(posedge host_clk);
      end
      begin
        repeat (TIME_LIMIT_CYCLES) @(posedge core_clk);
        $display("%t: time limit, %0d output beats", $realtime, output_beats);
      end
    join_any
    disable fork;

    verdict("s_axis_tready known from reset", tready_unknown == 0);
    verdict("m_axis_tvalid, m_axis_tlast and m_axis_tuser known from reset", host_unknown == 0);
    verdict("m_axis_tdata known while m_axis_tvalid is 1", data_unknown == 0);
    verdict($sformatf("a whole tile leaves (%0d of %0d beats)", output_beats, OUTPUT_BEATS),
            output_last && output_beats == OUTPUT_BEATS);
    $display("%0d output beats by %0.0f ns", output_beats, $realtime);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed)
      $error("four-state check failed");
    $finish;
  end

endmodule
