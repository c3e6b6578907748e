// One phase lane: a sample times its step's sine and cosine weights, in three stages. We split
// each 17 x 16 product at the weight's byte boundary, register the two partial products and add
// them in the last stage. The lane's own clock gate opens only while it holds or takes a valid
// sample, so lanes at or above the step count stay closed. A product register that is not valid
// holds zero, so the lane sum adds every lane without looking at its valid bit.

module phase_lane
  import puu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            advance,

  input  logic                            sample_valid,
  input  logic [15:0]                     sample,
  input  logic [1:0]                      chunk_index,
  input  logic                            bank,
  input  config_t [1:0]                   bank_config,

  output logic                            product_valid,
  output logic signed [PRODUCT_WIDTH-1:0] sine_product,
  output logic signed [PRODUCT_WIDTH-1:0] cosine_product
);

  logic              lane_clk;
  logic              lane_enable;
  logic [4:0]        step;
  logic [15:0]       sine_weight;
  logic [15:0]       cosine_weight;

  logic              valid_select;
  logic              valid_partial;
  logic [16:0]       sample_select;
  logic [15:0]       sine_select;
  logic [15:0]       cosine_select;
  logic [24:0]       sine_low;
  logic signed [24:0] sine_high;
  logic [24:0]       cosine_low;
  logic signed [24:0] cosine_high;

  // Lane clock
  // One more edge after the last valid product clears the product register. The clock also runs during
  // reset, so a simulation that starts in reset clears these flops on the first clock edges
  assign lane_enable = advance & (sample_valid | valid_select | valid_partial | product_valid) | !rst_n;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Valid bits on the free-running clock
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_select <= 1'b0;
      valid_partial <= 1'b0;
      product_valid <= 1'b0;
    end else if (advance) begin
      valid_select <= sample_valid;
      valid_partial <= valid_select;
      product_valid <= valid_partial;
    end
  end

  // Weights of this lane's step
  assign step = 5'(chunk_index * LANES + LANE);

  always_comb begin
    sine_weight = '0;
    cosine_weight = '0;
    if (step < 5'(MAX_STEPS)) begin
      sine_weight = bank_config[bank].sine[step[2:0]];
      cosine_weight = bank_config[bank].cosine[step[2:0]];
    end
  end

  // Select stage
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_select <= '0;
      sine_select <= '0;
      cosine_select <= '0;
    end else begin
      sample_select <= {1'b0, sample};
      sine_select <= sine_weight;
      cosine_select <= cosine_weight;
    end
  end

  // Partial products
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_low <= '0;
      sine_high <= '0;
      cosine_low <= '0;
      cosine_high <= '0;
    end else begin
      sine_low <= sample_select * sine_select[7:0];
      sine_high <= $signed(sample_select) * $signed(sine_select[15:8]);
      cosine_low <= sample_select * cosine_select[7:0];
      cosine_high <= $signed(sample_select) * $signed(cosine_select[15:8]);
    end
  end

  // Products
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_product <= '0;
      cosine_product <= '0;
    end else begin
      if (valid_partial) begin
        sine_product <= (PRODUCT_WIDTH'(sine_high) <<< 8) + PRODUCT_WIDTH'($signed({1'b0, sine_low}));
        cosine_product <= (PRODUCT_WIDTH'(cosine_high) <<< 8) + PRODUCT_WIDTH'($signed({1'b0, cosine_low}));
      end else begin
        sine_product <= '0;
        cosine_product <= '0;
      end
    end
  end

endmodule
