// Front end: ingest, gearbox, phase lanes, lane sum, CORDIC and quality (with PDV in the final revision)

module front_end
  import puu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [15:0]  pix_phase,
  output logic [7:0]   pix_key,
  output logic         pix_mask,
  output logic         pix_last,
  output logic         pix_error
);

  localparam int SIDE_WIDTH = 9;

  logic                                       ingest_rst_n;
  logic                                       gearbox_rst_n;
  logic [LANES-1:0]                           lane_rst_n;
  logic                                       sum_rst_n;
  logic                                       cordic_rst_n;
  logic                                       quality_rst_n;

  logic                                       advance;
  config_t [1:0]                              bank_config;

  logic                                       beat_valid;
  logic                                       beat_ready;
  logic [127:0]                               beat_data;
  logic                                       beat_has_data;
  logic                                       beat_first;
  logic                                       beat_early;
  logic                                       beat_bank;

  logic                                       tile_done;
  logic                                       tile_done_bank;

  logic                                       chunk_valid;
  logic [LANES-1:0]                           chunk_lanes;
  logic [LANES-1:0][15:0]                     chunk_samples;
  logic [1:0]                                 chunk_index;
  logic                                       chunk_first;
  logic                                       chunk_last;
  logic                                       chunk_bank;
  logic                                       chunk_tile_last;
  logic                                       chunk_padding;

  logic signed [LANES-1:0][PRODUCT_WIDTH-1:0] sine_products;
  logic signed [LANES-1:0][PRODUCT_WIDTH-1:0] cosine_products;

  logic                                       sum_valid;
  logic signed [16:0]                         sum_cosine;
  logic signed [16:0]                         sum_sine;
  logic [5:0]                                 sum_length;
  logic                                       sum_bank;
  logic                                       sum_tile_last;
  logic                                       sum_padding;

  logic                                       cordic_valid;
  logic [15:0]                                cordic_phase;
  logic [17:0]                                cordic_magnitude;
  logic [SIDE_WIDTH-1:0]                      cordic_side;

  // Reset release, one register per unit
  // The core reset reaches about 20,000 registers. Each unit takes it from its own release register, which
  // the placer puts among that unit's registers, so the release path is one unit wide rather than the die.
  reset_stage u_ingest_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ingest_rst_n)
  );

  reset_stage u_gearbox_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (gearbox_rst_n)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_reset
    reset_stage u_lane_reset (
      .clk       (core_clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (lane_rst_n[lane])
    );
  end

  reset_stage u_sum_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sum_rst_n)
  );

  reset_stage u_cordic_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (cordic_rst_n)
  );

  reset_stage u_quality_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (quality_rst_n)
  );

  ingest u_ingest (
    .core_clk       (core_clk),
    .rst_n          (ingest_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_has_data  (beat_has_data),
    .beat_first     (beat_first),
    .beat_early     (beat_early),
    .beat_bank      (beat_bank),
    .bank_config    (bank_config),
    .tile_done      (tile_done),
    .tile_done_bank (tile_done_bank),
    .tile_error     (pix_error)
  );

  sample_gearbox u_gearbox (
    .core_clk        (core_clk),
    .rst_n           (gearbox_rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_has_data   (beat_has_data),
    .beat_first      (beat_first),
    .beat_early      (beat_early),
    .beat_bank       (beat_bank),
    .bank_config     (bank_config),
    .advance         (advance),
    .chunk_valid     (chunk_valid),
    .chunk_lanes     (chunk_lanes),
    .chunk_samples   (chunk_samples),
    .chunk_index     (chunk_index),
    .chunk_first     (chunk_first),
    .chunk_last      (chunk_last),
    .chunk_bank      (chunk_bank),
    .chunk_tile_last (chunk_tile_last),
    .chunk_padding   (chunk_padding)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    phase_lane #(
      .LANE (lane)
    ) u_lane (
      .core_clk       (core_clk),
      .rst_n          (lane_rst_n[lane]),
      .scan_en        (scan_en),
      .advance        (advance),
      .sample_valid   (chunk_valid & chunk_lanes[lane]),
      .sample         (chunk_samples[lane]),
      .chunk_index    (chunk_index),
      .bank           (chunk_bank),
      .bank_config    (bank_config),
      .product_valid  (),
      .sine_product   (sine_products[lane]),
      .cosine_product (cosine_products[lane])
    );
  end

  lane_sum u_lane_sum (
    .core_clk        (core_clk),
    .rst_n           (sum_rst_n),
    .advance         (advance),
    .sine_products   (sine_products),
    .cosine_products (cosine_products),
    .chunk_valid     (chunk_valid),
    .chunk_first     (chunk_first),
    .chunk_last      (chunk_last),
    .chunk_bank      (chunk_bank),
    .chunk_tile_last (chunk_tile_last),
    .chunk_padding   (chunk_padding),
    .sum_valid       (sum_valid),
    .sum_cosine      (sum_cosine),
    .sum_sine        (sum_sine),
    .sum_length      (sum_length),
    .sum_bank        (sum_bank),
    .sum_tile_last   (sum_tile_last),
    .sum_padding     (sum_padding)
  );

  cordic #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_cordic (
    .core_clk      (core_clk),
    .rst_n         (cordic_rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (sum_valid),
    .in_x          (sum_cosine),
    .in_y          (sum_sine),
    .in_side       ({sum_length, sum_bank, sum_tile_last, sum_padding}),
    .out_valid     (cordic_valid),
    .out_phase     (cordic_phase),
    .out_magnitude (cordic_magnitude),
    .out_side      (cordic_side)
  );

  quality u_quality (
    .core_clk       (core_clk),
    .rst_n          (quality_rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .in_valid       (cordic_valid),
    .in_phase       (cordic_phase),
    .in_magnitude   (cordic_magnitude),
    .in_length      (cordic_side[8:3]),
    .in_bank        (cordic_side[2]),
    .in_tile_last   (cordic_side[1]),
    .in_padding     (cordic_side[0]),
    .bank_config    (bank_config),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_phase      (pix_phase),
    .pix_key        (pix_key),
    .pix_mask       (pix_mask),
    .pix_last       (pix_last),
    .tile_done      (tile_done),
    .tile_done_bank (tile_done_bank)
  );

endmodule
