// Phase extraction and unwrapping unit, top level

module puu (
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic              core_reset_n;
  logic              host_reset_n;
  logic              core_reset_in_host_n;
  logic              host_reset_in_core_n;
  logic              dispatch_reset_n;
  logic [3:0]        engine_reset_n;
  logic              output_reset_n;

  logic              pix_valid;
  logic              pix_ready;
  logic [15:0]       pix_phase;
  logic [7:0]        pix_key;
  logic              pix_mask;
  logic              pix_last;
  logic              pix_error;

  logic [3:0]        load_valid;
  logic [3:0]        load_ready;
  logic [15:0]       load_phase;
  logic [7:0]        load_key;
  logic              load_mask;
  logic              load_last;
  logic [3:0]        start_valid;
  logic [3:0]        start_ready;
  logic [9:0]        start_pixel;
  logic              start_none;
  logic              start_error;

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

  // Resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_host_reset (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_reset_n)
  );

  reset_sync u_core_reset_in_host (
    .clk       (host_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_in_host_n)
  );

  reset_sync u_host_reset_in_core (
    .clk       (core_clk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_reset_in_core_n)
  );

  // Reset release for the units outside the front end, which has its own
  reset_stage u_dispatch_reset (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (dispatch_reset_n)
  );

  for (genvar index = 0; index < 4; index++) begin : gen_engine_reset
    reset_stage u_engine_reset (
      .clk       (core_clk),
      .rst_n_in  (core_reset_n),
      .test_mode (test_mode),
      .rst_n_out (engine_reset_n[index])
    );
  end

  reset_stage u_output_reset (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (output_reset_n)
  );

  // Phase extraction
  front_end u_front_end (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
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

  tile_dispatch u_dispatch (
    .core_clk    (core_clk),
    .rst_n       (dispatch_reset_n),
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

  // Unwrap engines
  for (genvar index = 0; index < 4; index++) begin : gen_engine
    unwrap_engine u_engine (
      .core_clk     (core_clk),
      .rst_n        (engine_reset_n[index]),
      .scan_en      (scan_en),
      .load_valid   (load_valid[index]),
      .load_ready   (load_ready[index]),
      .load_phase   (load_phase),
      .load_key     (load_key),
      .load_mask    (load_mask),
      .load_last    (load_last),
      .start_valid  (start_valid[index]),
      .start_ready  (start_ready[index]),
      .start_pixel  (start_pixel),
      .start_none   (start_none),
      .start_error  (start_error),
      .unload_valid (unload_valid[index]),
      .unload_ready (unload_ready[index]),
      .unload_data  (unload_data[index]),
      .unload_last  (unload_last[index]),
      .unload_error (unload_error[index])
    );
  end

  // Output
  output_mux u_output_mux (
    .core_clk          (core_clk),
    .rst_n             (output_reset_n),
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
    .scan_en       (scan_en),
    .write_clk     (core_clk),
    .write_rst_n   (output_reset_n),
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

  // Chains are stitched during implementation
  assign scan_out = '0;

endmodule
