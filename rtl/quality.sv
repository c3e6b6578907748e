// Modulation, mask and key of each pixel, and the front end's output. The modulation is the
// CORDIC magnitude scaled back by the normalization shift, the mask compares it with the
// threshold and the key scales it by the quality scale, over three stages. A two-entry output
// buffer drives the pix_* ports from registers, and its fill level sets the registered advance
// that moves the whole front-end pipeline. In the final revision the pixels of PDV-ranked tiles
// pass through the PDV quality on their way to the buffer, and those of modulation-ranked tiles go
// straight to it, once the PDV line has drained the tail of any earlier tile.

module quality
  import puu_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  output logic          advance,

  input  logic          in_valid,
  input  logic [15:0]   in_phase,
  input  logic [17:0]   in_magnitude,
  input  logic [5:0]    in_length,
  input  logic          in_bank,
  input  logic          in_tile_last,
  input  logic          in_padding,

  input  config_t [1:0] bank_config,

  output logic          pix_valid,
  input  logic          pix_ready,
  output logic [15:0]   pix_phase,
  output logic [7:0]    pix_key,
  output logic          pix_mask,
  output logic          pix_last,

  output logic          tile_done,
  output logic          tile_done_bank
);

  typedef struct packed {
    logic [15:0] phase;
    logic [7:0]  key;
    logic        mask;
    logic        last;
    logic        bank;
  } pixel_t;

  // Modulation stage
  logic [21:0]  scaled;
  logic [21:0]  shifted;
  logic         mod_valid;
  logic [15:0]  mod_value;
  logic [15:0]  mod_threshold;
  logic [15:0]  mod_scale;
  logic [15:0]  mod_phase;
  logic         mod_bank;
  logic         mod_tile_last;
  logic         mod_padding;

  // Partial products
  logic         part_valid;
  logic [23:0]  part_low;
  logic [23:0]  part_high;
  logic         part_mask;
  logic [15:0]  part_phase;
  logic         part_bank;
  logic         part_tile_last;

  // Key stage
  logic [31:0]  product;
  logic         key_valid;
  pixel_t       key_pixel;

  // Output buffer
  pixel_t       push_pixel;
  pixel_t       output_pixel;
  logic         output_bank;
  logic         spare_valid;
  pixel_t       spare_pixel;
  logic         push;
  logic         pop;
  logic [1:0]   fill_next;
  logic         hold_next;

  // D = X << (L - 32), written as (X << 4) >> (36 - L) so that one right shift covers both signs
  assign scaled = {in_magnitude, 4'b0000};
  assign shifted = scaled >> (6'd36 - in_length);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_valid <= 1'b0;
      mod_value <= '0;
      mod_threshold <= '0;
      mod_scale <= '0;
      mod_phase <= '0;
      mod_bank <= 1'b0;
      mod_tile_last <= 1'b0;
      mod_padding <= 1'b0;
    end else if (advance) begin
      mod_valid <= in_valid;
      mod_value <= (shifted > 22'd65535) ? 16'hffff : shifted[15:0];
      mod_threshold <= bank_config[in_bank].threshold;
      mod_scale <= bank_config[in_bank].scale;
      mod_phase <= in_phase;
      mod_bank <= in_bank;
      mod_tile_last <= in_tile_last;
      mod_padding <= in_padding;
    end
  end

  // Mask and partial products of D x G
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_low <= '0;
      part_high <= '0;
      part_mask <= 1'b0;
      part_phase <= '0;
      part_bank <= 1'b0;
      part_tile_last <= 1'b0;
    end else if (advance) begin
      part_valid <= mod_valid;
      part_low <= mod_value * mod_scale[7:0];
      part_high <= mod_value * mod_scale[15:8];
      part_mask <= mod_padding | (mod_value < mod_threshold);
      part_phase <= mod_phase;
      part_bank <= mod_bank;
      part_tile_last <= mod_tile_last;
    end
  end

  // Key, saturated at 255
  assign product = 32'(part_low) + {part_high, 8'h00};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_pixel <= '0;
    end else if (advance) begin
      key_valid <= part_valid;
      key_pixel.phase <= part_phase;
      key_pixel.key <= (product[31:24] != 8'd0) ? 8'hff : product[23:16];
      key_pixel.mask <= part_mask;
      key_pixel.last <= part_tile_last;
      key_pixel.bank <= part_bank;
    end
  end

  // PDV quality in the final revision
  // A modulation-ranked pixel must not pass the tail of an earlier PDV tile, so the front end is held
  // while the key stage will hold such a pixel and the line a tail. The hold is decided a cycle ahead
  // and folded into the advance register, because advance reaches the whole front end. The line
  // steps on room alone, so it drains while the front end is held.
  if (puu_revision::PDV_ENABLE) begin : gen_pdv
    logic   room;
    logic   key_bypass;
    logic   next_valid;
    logic   next_bypass;
    logic   tail_next;
    logic   line_push;
    pixel_t line_pixel;

    assign key_bypass = ~bank_config[key_pixel.bank].select;
    assign next_valid = advance ? part_valid : key_valid;
    assign next_bypass = advance ? ~bank_config[part_bank].select : key_bypass;
    assign hold_next = tail_next & next_valid & next_bypass;

    pdv_quality u_pdv_quality (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .advance     (room),
      .in_valid    (key_valid & ~key_bypass),
      .in_phase    (key_pixel.phase),
      .in_mask     (key_pixel.mask),
      .in_last     (key_pixel.last),
      .in_bank     (key_pixel.bank),
      .bank_config (bank_config),
      .out_valid   (line_push),
      .out_phase   (line_pixel.phase),
      .out_key     (line_pixel.key),
      .out_mask    (line_pixel.mask),
      .out_last    (line_pixel.last),
      .out_bank    (line_pixel.bank),
      .tail_next   (tail_next)
    );

    // The hold keeps line and bypass pushes apart
    assign push = line_push | (advance & key_valid & key_bypass);
    assign push_pixel = line_push ? line_pixel : key_pixel;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        room <= 1'b0;
      end else begin
        room <= (fill_next < 2'd2);
      end
    end
  end else begin : gen_modulation
    assign hold_next = 1'b0;
    assign push = advance & key_valid;
    assign push_pixel = key_pixel;
  end

  // Output buffer and advance
  assign pop = pix_valid & pix_ready;
  assign fill_next = 2'(pix_valid) + 2'(spare_valid) + 2'(push) - 2'(pop);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      output_pixel <= '0;
      spare_valid <= 1'b0;
      spare_pixel <= '0;
      advance <= 1'b0;
    end else begin
      if (pop | ~pix_valid) begin
        pix_valid <= spare_valid | push;
        output_pixel <= spare_valid ? spare_pixel : push_pixel;
        spare_valid <= spare_valid & push;
        if (spare_valid & push) begin
          spare_pixel <= push_pixel;
        end
      end else if (push) begin
        spare_valid <= 1'b1;
        spare_pixel <= push_pixel;
      end
      advance <= (fill_next < 2'd2) & ~hold_next;
    end
  end

  assign pix_phase = output_pixel.phase;
  assign pix_key = output_pixel.key;
  assign pix_mask = output_pixel.mask;
  assign pix_last = output_pixel.last;
  assign output_bank = output_pixel.bank;

  // Tile leaving, for the ingest's bank and error bookkeeping
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
      tile_done_bank <= 1'b0;
    end else begin
      tile_done <= pop & pix_last;
      tile_done_bank <= output_bank;
    end
  end

endmodule
