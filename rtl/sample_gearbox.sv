// Sample gearbox between the ingest and the phase lanes. Beats fill the two halves of a 16-entry
// sample buffer in turn, and each time the pipeline advances we present the next chunk of a
// pixel's stack on lanes 0 and up, one chunk per cycle (ceil(N / LANES) chunks a pixel). A pixel
// only starts once its whole stack is in the buffer, so a tile that ends early can switch to
// padding pixels at a pixel boundary. The next tile may start filling the buffer while the
// current one finishes, unless the current one ended early.

module sample_gearbox
  import puu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [127:0]          beat_data,
  input  logic                  beat_has_data,
  input  logic                  beat_first,
  input  logic                  beat_early,
  input  logic                  beat_bank,

  input  config_t [1:0]         bank_config,
  input  logic                  advance,

  output logic                  chunk_valid,
  output logic [LANES-1:0]      chunk_lanes,
  output logic [LANES-1:0][15:0] chunk_samples,
  output logic [1:0]            chunk_index,
  output logic                  chunk_first,
  output logic                  chunk_last,
  output logic                  chunk_bank,
  output logic                  chunk_tile_last,
  output logic                  chunk_padding
);

  // Buffer and write side
  logic [15:0][15:0] samples;
  logic              write_half;
  logic [3:0]        read_position;
  logic [4:0]        sample_count;
  logic              pending_valid;
  logic              pending_bank;
  logic              early_pending;
  logic              beat_accept;
  logic              space_free;

  // Read side
  logic              tile_valid;
  logic              tile_bank;
  logic [3:0]        tile_steps;
  logic [9:0]        pixel_index;
  logic [1:0]        chunk_count;
  logic              padding;
  logic [3:0]        remaining;
  logic [3:0]        take_size;
  logic              take_last;
  logic              stack_ready;
  logic              start_padding;
  logic              emit;
  logic              emit_data;
  logic              emit_padding;
  logic              tile_finish;
  logic              tile_free;
  logic [3:0]        consumed;

  // Chunk size and readiness
  assign remaining = tile_steps - 4'(chunk_count * LANES);
  assign take_last = (remaining <= 4'(LANES));
  assign take_size = take_last ? remaining : 4'(LANES);
  assign stack_ready = (chunk_count != 2'd0) | (sample_count >= 5'(tile_steps));

  // An early end shows only once no pending tile stands between it and the read side
  assign start_padding = tile_valid & ~padding & (chunk_count == 2'd0) & ~stack_ready & early_pending
                         & ~pending_valid;
  assign emit_padding = advance & (padding | start_padding);
  assign emit_data = advance & tile_valid & ~padding & ~start_padding & stack_ready;
  assign emit = emit_padding | emit_data;
  assign tile_finish = emit & (pixel_index == 10'(TILE_PIXELS - 1)) & (take_last | padding | start_padding);
  assign tile_free = ~tile_valid | tile_finish;
  assign consumed = emit_data ? take_size : 4'd0;

  // Write side
  assign space_free = ((sample_count - 5'(consumed)) <= 5'd8);
  assign beat_ready = space_free & ~early_pending & ~padding & ~(beat_first & pending_valid);
  assign beat_accept = beat_valid & beat_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
      write_half <= 1'b0;
      read_position <= '0;
      sample_count <= '0;
      pending_valid <= 1'b0;
      pending_bank <= 1'b0;
      early_pending <= 1'b0;
    end else begin
      if (beat_accept & beat_has_data) begin
        for (int word = 0; word < 8; word++) begin
          samples[{write_half, 3'(word)}] <= beat_data[16 * word +: 16];
        end
        write_half <= ~write_half;
      end

      if (start_padding & advance) begin
        write_half <= 1'b0;
        read_position <= '0;
        sample_count <= '0;
        early_pending <= 1'b0;
      end else begin
        read_position <= read_position + consumed;
        sample_count <= sample_count + ((beat_accept & beat_has_data) ? 5'd8 : 5'd0) - 5'(consumed);
      end

      if (beat_accept & beat_early) begin
        early_pending <= 1'b1;
      end

      if (beat_accept & beat_first) begin
        pending_valid <= 1'b1;
        pending_bank <= beat_bank;
      end else if (tile_free & pending_valid) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Read side
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_bank <= 1'b0;
      tile_steps <= 4'd4;
      pixel_index <= '0;
      chunk_count <= '0;
      padding <= 1'b0;
    end else begin
      if (emit) begin
        if (take_last | padding | start_padding) begin
          chunk_count <= '0;
          pixel_index <= pixel_index + 10'd1;
        end else begin
          chunk_count <= chunk_count + 2'd1;
        end
      end
      if (start_padding & advance) begin
        padding <= 1'b1;
      end

      if (tile_free) begin
        tile_valid <= pending_valid;
        padding <= 1'b0;
        if (pending_valid) begin
          tile_bank <= pending_bank;
          tile_steps <= bank_config[pending_bank].steps;
          pixel_index <= '0;
          chunk_count <= '0;
        end
      end
    end
  end

  // Chunk register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk_lanes <= '0;
      chunk_samples <= '0;
      chunk_index <= '0;
      chunk_first <= 1'b0;
      chunk_last <= 1'b0;
      chunk_bank <= 1'b0;
      chunk_tile_last <= 1'b0;
      chunk_padding <= 1'b0;
    end else if (advance) begin
      chunk_valid <= emit;
      if (emit) begin
        for (int lane = 0; lane < LANES; lane++) begin
          chunk_lanes[lane] <= emit_data & (4'(lane) < take_size);
          chunk_samples[lane] <= samples[read_position + 4'(lane)];
        end
        chunk_index <= emit_data ? chunk_count : 2'd0;
        chunk_first <= emit_padding | (chunk_count == 2'd0);
        chunk_last <= emit_padding | take_last;
        chunk_bank <= tile_bank;
        chunk_tile_last <= tile_finish;
        chunk_padding <= emit_padding;
      end
    end
  end

endmodule
