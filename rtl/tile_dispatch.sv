// Tile dispatch from the front end to the four engines. Tile n goes to engine n mod 4, and while
// its pixels pass we keep the best unmasked pixel, the first of the highest key in raster order.
// A two-entry register slice carries each pixel with its engine number, and the tile's start
// leaves once the engine has taken the last pixel (start_none when every pixel was masked).

module tile_dispatch (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [15:0] pix_phase,
  input  logic [7:0]  pix_key,
  input  logic        pix_mask,
  input  logic        pix_last,
  input  logic        pix_error,

  output logic [3:0]  load_valid,
  input  logic [3:0]  load_ready,
  output logic [15:0] load_phase,
  output logic [7:0]  load_key,
  output logic        load_mask,
  output logic        load_last,

  output logic [3:0]  start_valid,
  input  logic [3:0]  start_ready,
  output logic [9:0]  start_pixel,
  output logic        start_none,
  output logic        start_error
);

  typedef struct packed {
    logic [1:0]  engine;
    logic [15:0] phase;
    logic [7:0]  key;
    logic        mask;
    logic        last;
    logic [9:0]  start_pixel;
    logic        start_none;
    logic        start_error;
  } pixel_t;

  logic [1:0] input_engine;
  logic [9:0] pixel_index;
  logic       best_found;
  logic [7:0] best_key;
  logic [9:0] best_pixel;
  logic       better;
  logic       input_accept;
  pixel_t     input_word;
  logic       output_valid;
  pixel_t     output_word;
  logic       spare_valid;
  pixel_t     spare_word;
  logic       output_hold;
  logic       output_accept;
  logic       start_pending;
  logic [1:0] start_engine;
  logic       start_accept;

  // Best pixel of the arriving tile
  assign pix_ready = ~spare_valid;
  assign input_accept = pix_valid & pix_ready;
  assign better = ~pix_mask & (~best_found | (pix_key > best_key));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_engine <= '0;
      pixel_index <= '0;
      best_found <= 1'b0;
      best_key <= '0;
      best_pixel <= '0;
    end else if (input_accept) begin
      if (pix_last) begin
        input_engine <= input_engine + 1'b1;
        pixel_index <= '0;
        best_found <= 1'b0;
      end else begin
        pixel_index <= pixel_index + 1'b1;
        if (better) begin
          best_found <= 1'b1;
          best_key <= pix_key;
          best_pixel <= pixel_index;
        end
      end
    end
  end

  always_comb begin
    input_word.engine = input_engine;
    input_word.phase = pix_phase;
    input_word.key = pix_key;
    input_word.mask = pix_mask;
    input_word.last = pix_last;
    input_word.start_pixel = better ? pixel_index : best_pixel;
    input_word.start_none = ~best_found & pix_mask;
    input_word.start_error = pix_error;
  end

  // Register slice
  // The last pixel of a tile waits while the previous tile's start is still pending.
  assign output_hold = output_word.last & start_pending;
  assign output_accept = output_valid & load_ready[output_word.engine] & ~output_hold;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      if (output_accept) begin
        spare_valid <= 1'b0;
      end
    end else if (output_valid && !output_accept) begin
      spare_valid <= input_accept;
    end else begin
      output_valid <= input_accept;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_word <= '0;
      spare_word <= '0;
    end else if (spare_valid) begin
      if (output_accept) begin
        output_word <= spare_word;
      end
    end else if (output_valid && !output_accept) begin
      if (input_accept) begin
        spare_word <= input_word;
      end
    end else if (input_accept) begin
      output_word <= input_word;
    end
  end

  // Load buses
  always_comb begin
    load_valid = '0;
    load_valid[output_word.engine] = output_valid & ~output_hold;
  end

  assign load_phase = output_word.phase;
  assign load_key = output_word.key;
  assign load_mask = output_word.mask;
  assign load_last = output_word.last;

  // Start
  assign start_accept = start_pending & start_ready[start_engine];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_engine <= '0;
      start_pixel <= '0;
      start_none <= 1'b0;
      start_error <= 1'b0;
    end else if (output_accept && output_word.last) begin
      start_pending <= 1'b1;
      start_engine <= output_word.engine;
      start_pixel <= output_word.start_pixel;
      start_none <= output_word.start_none;
      start_error <= output_word.start_error;
    end else if (start_accept) begin
      start_pending <= 1'b0;
    end
  end

  always_comb begin
    start_valid = '0;
    start_valid[start_engine] = start_pending;
  end

endmodule
