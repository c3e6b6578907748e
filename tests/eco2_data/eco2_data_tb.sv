// Records every output beat of an ECO 2 data case for the comparison with the reference model
`timescale 1ns/1ps

module eco2_data_tb;

  localparam real CORE_PERIOD = 6.666;
  localparam real HOST_PERIOD = 10.0;
  localparam int POWER_UP_HOST_CYCLES = 20;
  localparam int TRAILING_HOST_CYCLES = 2000;
  localparam int LONG_PAUSE = 1000;
  localparam int CYCLES_PER_TILE = 4000;

  // Clocks
  logic core_clk = 0;
  logic host_clk = 0;
  logic core_rst_n = 1;
  logic host_rst_n = 1;

  initial begin
    #1.3;
    forever begin
      core_clk = 1;
      #(CORE_PERIOD / 2);
      core_clk = 0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #4.1;
    forever begin
      host_clk = 1;
      #(HOST_PERIOD / 2);
      host_clk = 0;
      #(HOST_PERIOD / 2);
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

  // Case
  string case_name = "";
  string case_folder = "tests/cases/eco2";
  string out_path = "";
  string revision;
  int ready_delay = 0;
  int hold_beat = 0;
  int hold_cycles = 0;
  int reset_cycles = 0;
  int out_beats = 0;
  int pause_list [$];
  logic [127:0] data_list [$];
  bit user_list [$];
  bit last_list [$];
  longint total_pause = 0;

  int out_file = 0;
  bit finished = 0;

  // The input file must be exactly in the generator's form, so a line that reads back differently fails
  task automatic read_case(output string error);
    automatic string path = {case_folder, "/", case_name, ".in.hex"};
    automatic int handle;
    automatic int line_number = 0;
    automatic bit host_seen = 0;
    string line;
    string word;
    int fields;
    int pause;
    logic [3:0] user;
    logic [3:0] last;
    logic [127:0] data;
    error = "";
    handle = $fopen(path, "r");
    if (handle == 0) begin
      error = {"cannot open ", path};
      return;
    end
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (!host_seen) begin
        fields = $sscanf(line, "%s %d %d %d %d %d", word, ready_delay, hold_beat, hold_cycles, reset_cycles,
                         out_beats);
        if (fields != 6 || word != "host" || line != $sformatf("host %0d %0d %0d %0d %0d\n", ready_delay,
                                                                hold_beat, hold_cycles, reset_cycles, out_beats)
            || out_beats <= 0) begin
          error = $sformatf("%s line %0d: no host line", path, line_number);
          break;
        end
        host_seen = 1;
        continue;
      end
      fields = $sscanf(line, "%d %h %h %h", pause, user, last, data);
      if (fields != 4 || user > 1 || last > 1 || pause < 0
          || line != $sformatf("%0d %0d %0d %032h\n", pause, user, last, data)) begin
        error = $sformatf("%s line %0d: unparsed", path, line_number);
        break;
      end
      pause_list.push_back(pause);
      user_list.push_back(user[0]);
      last_list.push_back(last[0]);
      data_list.push_back(data);
      total_pause += pause;
    end
    $fclose(handle);
    if (error == "" && (!host_seen || data_list.size() == 0))
      error = $sformatf("%s: no beats", path);
  endtask

  // Ingest driver
  // The handshake is judged in a clocked block, from the values that the DUT samples on the same edge.
  bit driving = 0;
  int beats_in = 0;
  int next_beat = 0;
  int idle_left = 0;
  int host_cycle = 0;

  always @(posedge core_clk) begin
    automatic bit taken = s_axis_tvalid && s_axis_tready;
    if (driving) begin
      if (taken) begin
        beats_in++;
        next_beat++;
        if (next_beat < data_list.size())
          idle_left = pause_list[next_beat];
        else
          $fdisplay(out_file, "input_end %0d", host_cycle);
      end
      if (!s_axis_tvalid || taken) begin
        if (next_beat >= data_list.size() || idle_left > 0) begin
          s_axis_tvalid <= 0;
          s_axis_tlast <= 0;
          s_axis_tuser <= 0;
          if (idle_left > 0)
            idle_left--;
        end else begin
          if (pause_list[next_beat] >= LONG_PAUSE)
            $fdisplay(out_file, "resume %0d %0d", host_cycle, next_beat);
          s_axis_tdata <= data_list[next_beat];
          s_axis_tuser <= user_list[next_beat];
          s_axis_tlast <= last_list[next_beat];
          s_axis_tvalid <= 1;
        end
      end
    end
  end

  // Host port
  // Host cycles count the host_clk edges from the power-up reset's release.
  typedef enum int {READY_LOW, READY_UNTIL_HOLD, READY_HIGH} ready_mode_t;
  ready_mode_t ready_mode = READY_LOW;
  bit recording = 0;
  int beats_out = 0;

  always @(posedge host_clk) begin
    if (recording && !finished) begin
      host_cycle++;
      if (host_rst_n && m_axis_tvalid && m_axis_tready) begin
        $fdisplay(out_file, "beat %0d %0d %0d %016h", host_cycle, m_axis_tuser, m_axis_tlast, m_axis_tdata);
        beats_out++;
      end
    end
    case (ready_mode)
      READY_LOW: m_axis_tready <= 0;
      READY_UNTIL_HOLD: m_axis_tready <= beats_out < hold_beat;
      READY_HIGH: m_axis_tready <= 1;
    endcase
  end

  task automatic finish_run(string result);
    if (finished)
      return;
    finished = 1;
    $fdisplay(out_file, "end %s %0d %0d %0d", result, beats_out, beats_in, data_list.size());
    $fclose(out_file);
    $display("ECO2 DATA RUN %s: %s %s, %0d of %0d output beats, %0d of %0d input beats taken, %0d host cycles",
             result == "done" ? "DONE" : "FAIL", case_name, revision, beats_out, out_beats, beats_in,
             data_list.size(), host_cycle);
    $finish;
  endtask

  // Time-out, in core cycles from the release
  task automatic watchdog();
    automatic longint limit = ready_delay + total_pause + data_list.size()
                              + CYCLES_PER_TILE * (out_beats / 512 + 2);
    repeat (limit) @(posedge core_clk);
    $display("time-out: %0d core cycles after the reset release", limit);
    finish_run("timeout");
  endtask

  // Host reset while beat hold_beat of the first tile is held
  task automatic host_reset_sequence();
    repeat (ready_delay) @(posedge core_clk);
    ready_mode = READY_UNTIL_HOLD;
    wait (beats_out >= hold_beat);
    repeat (hold_cycles) @(posedge host_clk);
    $fdisplay(out_file, "held %0d %0d %0d %0d %016h", host_cycle, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
              m_axis_tdata);
    #0.3;
    host_rst_n = 0;
    $fdisplay(out_file, "host_reset %0d", host_cycle);
    repeat (reset_cycles) @(posedge host_clk);
    #0.3;
    host_rst_n = 1;
    m_axis_tready = 1;
    ready_mode = READY_HIGH;
  endtask

  initial begin
    string error;
    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "no +case=NAME");
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("out=%s", out_path))
      $fatal(1, "no +out=FILE");
    revision = puu_revision::PDV_ENABLE ? "final" : "base";
    out_file = $fopen(out_path, "w");
    if (out_file == 0)
      $fatal(1, "cannot write %s", out_path);
    $fdisplay(out_file, "// written by tests/eco2_data/eco2_data_tb.sv: case %s, revision %s", case_name, revision);
    $fdisplay(out_file, "%s", {"// lines \"beat HOST_CYCLE TUSER TLAST TDATA\", \"resume HOST_CYCLE INPUT_BEAT\",",
                               " \"input_end HOST_CYCLE\", \"held HOST_CYCLE TVALID TUSER TLAST TDATA\",",
                               " \"host_reset HOST_CYCLE\" and \"end RESULT BEATS_OUT BEATS_IN BEATS\""});
    read_case(error);
    if (error != "") begin
      $display("%s", error);
      finish_run("input_error");
    end

    // power-up, both resets with both clocks running
    #0.1;
    core_rst_n = 0;
    host_rst_n = 0;
    repeat (POWER_UP_HOST_CYCLES) @(posedge host_clk);
    #0.3;
    core_rst_n = 1;
    host_rst_n = 1;
    recording = 1;
    if (hold_beat == 0) begin
      m_axis_tready = 1;
      ready_mode = READY_HIGH;
    end

    idle_left = pause_list[0];
    driving = 1;
    fork
      watchdog();
    join_none
    if (hold_beat > 0)
      host_reset_sequence();
    wait (beats_out >= out_beats);
    repeat (TRAILING_HOST_CYCLES) @(posedge host_clk);
    finish_run(beats_in == data_list.size() ? "done" : "input_stalled");
  end

endmodule
