// Sizes and types shared by the PUU units

package puu_pkg;

  localparam int LANES = 8;

  localparam int TILE_SIDE = 32;
  localparam int TILE_PIXELS = TILE_SIDE * TILE_SIDE;
  localparam int MAX_STEPS = 8;

  // Phase lane pipeline, from the gearbox register to the registered products
  localparam int LANE_STAGES = 3;
  localparam int PRODUCT_WIDTH = 33;
  localparam int SUM_WIDTH = 36;

  typedef struct packed {
    logic [3:0]            steps;
    logic [15:0]           threshold;
    logic [15:0]           scale;
    logic                  select;
    logic [7:0][15:0]      sine;
    logic [7:0][15:0]      cosine;
  } config_t;

  // Standard four-step configuration after reset
  localparam config_t STANDARD_CONFIG = '{
    steps:     4'd4,
    threshold: 16'd0,
    scale:     16'd1024,
    select:    1'b0,
    sine:      {16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h4000, 16'h0000, 16'hC000, 16'h0000},
    cosine:    {16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'hC000, 16'h0000, 16'h4000}
  };

endpackage
