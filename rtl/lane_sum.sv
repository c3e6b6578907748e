// Lane sum and normalizer. We add the lanes' products in groups of four (a lane without a valid
// product presents zero), add the groups into a per-pixel accumulator that collects the chunks
// of a stack, and then normalize the sums to the CORDIC's 17-bit input over two stages. The bit
// length L of the larger magnitude leaves with the pixel, so that the quality stage can scale
// the modulation back.

module lane_sum
  import puu_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       rst_n,
  input  logic                                       advance,

  input  logic signed [LANES-1:0][PRODUCT_WIDTH-1:0] sine_products,
  input  logic signed [LANES-1:0][PRODUCT_WIDTH-1:0] cosine_products,

  input  logic                                       chunk_valid,
  input  logic                                       chunk_first,
  input  logic                                       chunk_last,
  input  logic                                       chunk_bank,
  input  logic                                       chunk_tile_last,
  input  logic                                       chunk_padding,

  output logic                                       sum_valid,
  output logic signed [16:0]                         sum_cosine,
  output logic signed [16:0]                         sum_sine,
  output logic [5:0]                                 sum_length,
  output logic                                       sum_bank,
  output logic                                       sum_tile_last,
  output logic                                       sum_padding
);

  localparam int GROUPS = (LANES + 3) / 4;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic bank;
    logic tile_last;
    logic padding;
  } chunk_t;

  chunk_t [LANE_STAGES-1:0]            chunk_delay;
  chunk_t                              chunk_in;
  chunk_t                              chunk_group;

  logic signed [GROUPS-1:0][SUM_WIDTH-1:0] group_sine;
  logic signed [GROUPS-1:0][SUM_WIDTH-1:0] group_cosine;
  logic signed [GROUPS-1:0][SUM_WIDTH-1:0] group_sine_sum;
  logic signed [GROUPS-1:0][SUM_WIDTH-1:0] group_cosine_sum;

  logic signed [SUM_WIDTH-1:0]         total_sine;
  logic signed [SUM_WIDTH-1:0]         total_cosine;
  logic signed [SUM_WIDTH-1:0]         pixel_sine;
  logic signed [SUM_WIDTH-1:0]         pixel_cosine;
  logic                                pixel_valid;
  logic                                pixel_bank;
  logic                                pixel_tile_last;
  logic                                pixel_padding;

  logic [SUM_WIDTH-1:0]                sine_magnitude;
  logic [SUM_WIDTH-1:0]                cosine_magnitude;
  logic [SUM_WIDTH-1:0]                magnitude_bits;
  logic [5:0]                          length;
  logic signed [SUM_WIDTH-1:0]         norm_sine;
  logic signed [SUM_WIDTH-1:0]         norm_cosine;
  logic                                norm_valid;
  logic                                norm_bank;
  logic                                norm_tile_last;
  logic                                norm_padding;
  logic signed [SUM_WIDTH+15:0]        shifted_sine;
  logic signed [SUM_WIDTH+15:0]        shifted_cosine;

  // Chunk information beside the lanes
  assign chunk_in = '{
    valid:     chunk_valid,
    first:     chunk_first,
    last:      chunk_last,
    bank:      chunk_bank,
    tile_last: chunk_tile_last,
    padding:   chunk_padding
  };

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_delay <= '0;
    end else if (advance) begin
      chunk_delay[0] <= chunk_in;
      for (int stage = 1; stage < LANE_STAGES; stage++) begin
        chunk_delay[stage] <= chunk_delay[stage - 1];
      end
    end
  end

  // Group sums of up to four lanes
  always_comb begin
    group_sine_sum = '0;
    group_cosine_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_sine_sum[lane / 4] = group_sine_sum[lane / 4] + SUM_WIDTH'($signed(sine_products[lane]));
      group_cosine_sum[lane / 4] = group_cosine_sum[lane / 4] + SUM_WIDTH'($signed(cosine_products[lane]));
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sine <= '0;
      group_cosine <= '0;
      chunk_group <= '0;
    end else if (advance) begin
      group_sine <= group_sine_sum;
      group_cosine <= group_cosine_sum;
      chunk_group <= chunk_delay[LANE_STAGES-1];
    end
  end

  // Pixel accumulator
  always_comb begin
    total_sine = chunk_group.first ? '0 : pixel_sine;
    total_cosine = chunk_group.first ? '0 : pixel_cosine;
    for (int group = 0; group < GROUPS; group++) begin
      total_sine = total_sine + group_sine[group];
      total_cosine = total_cosine + group_cosine[group];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_sine <= '0;
      pixel_cosine <= '0;
      pixel_valid <= 1'b0;
      pixel_bank <= 1'b0;
      pixel_tile_last <= 1'b0;
      pixel_padding <= 1'b0;
    end else if (advance) begin
      pixel_valid <= chunk_group.valid & chunk_group.last;
      if (chunk_group.valid) begin
        pixel_sine <= total_sine;
        pixel_cosine <= total_cosine;
        pixel_bank <= chunk_group.bank;
        pixel_tile_last <= chunk_group.tile_last;
        pixel_padding <= chunk_group.padding;
      end
    end
  end

  // Magnitudes, ORed, since the bit length of the larger is the bit length of the OR
  assign sine_magnitude = (pixel_sine < 0) ? -pixel_sine : pixel_sine;
  assign cosine_magnitude = (pixel_cosine < 0) ? -pixel_cosine : pixel_cosine;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_bits <= '0;
      norm_sine <= '0;
      norm_cosine <= '0;
      norm_valid <= 1'b0;
      norm_bank <= 1'b0;
      norm_tile_last <= 1'b0;
      norm_padding <= 1'b0;
    end else if (advance) begin
      magnitude_bits <= sine_magnitude | cosine_magnitude;
      norm_valid <= pixel_valid;
      norm_sine <= pixel_sine;
      norm_cosine <= pixel_cosine;
      norm_bank <= pixel_bank;
      norm_tile_last <= pixel_tile_last;
      norm_padding <= pixel_padding;
    end
  end

  // Bit length L, then a shift by r = L - 16 in either direction, done as one right shift of the
  // sum times 2^16
  always_comb begin
    length = '0;
    for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin
      if (magnitude_bits[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  assign shifted_sine = $signed({norm_sine, 16'h0000}) >>> length;
  assign shifted_cosine = $signed({norm_cosine, 16'h0000}) >>> length;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_sine <= '0;
      sum_cosine <= '0;
      sum_length <= '0;
      sum_bank <= 1'b0;
      sum_tile_last <= 1'b0;
      sum_padding <= 1'b0;
    end else if (advance) begin
      sum_valid <= norm_valid;
      sum_sine <= shifted_sine[16:0];
      sum_cosine <= shifted_cosine[16:0];
      sum_length <= length;
      sum_bank <= norm_bank;
      sum_tile_last <= norm_tile_last;
      sum_padding <= norm_padding;
    end
  end

endmodule
