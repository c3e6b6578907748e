// Ingest of the sample stream. Beats land in a two-entry buffer whose s_axis_tready comes from a
// register, and a parser then splits them into configuration packets and tiles. Packets are
// written into the idle one of two configuration banks and switch the newest bank when they are
// accepted, tiles are counted in beats and handed to the gearbox one record per beat, and the
// error cases end a tile early (padding) or drop beats. We also count, per bank, the tiles that
// have not yet left the front end, and keep each tile's error flag until its last pixel leaves.

module ingest
  import puu_pkg::*;
(
  input  logic            core_clk,
  input  logic            rst_n,

  input  logic [127:0]    s_axis_tdata,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,
  input  logic            s_axis_tlast,
  input  logic            s_axis_tuser,

  output logic            beat_valid,
  input  logic            beat_ready,
  output logic [127:0]    beat_data,
  output logic            beat_has_data,
  output logic            beat_first,
  output logic            beat_early,
  output logic            beat_bank,

  output config_t [1:0]   bank_config,

  input  logic            tile_done,
  input  logic            tile_done_bank,
  output logic            tile_error
);

  typedef enum logic [1:0] {
    IDLE,
    PACKET,
    TILE,
    DROP
  } parse_state_t;

  // Input buffer
  logic [1:0][127:0] buffer_data;
  logic [1:0]        buffer_last;
  logic [1:0]        buffer_user;
  logic              buffer_write;
  logic              buffer_read;
  logic [1:0]        buffer_count;
  logic [1:0]        buffer_count_next;
  logic              input_accept;
  logic              head_valid;
  logic [127:0]      head_data;
  logic              head_last;
  logic              head_user;
  logic              head_take;

  // Parser
  parse_state_t      state;
  logic [9:0]        beat_index;
  logic [1:0]        packet_index;
  logic              newest;
  logic              idle_bank;
  logic              error_pending;
  logic              tile_error_so_far;
  logic [9:0]        tile_last_index;
  logic              packet_start;
  logic              packet_beat;
  logic              tile_start;
  logic              tile_beat;
  logic              tile_cut;
  logic              drop_beat;
  logic              at_tile_count;
  logic              early_end;
  logic              tile_end;
  logic              start_error;
  logic              end_error;
  logic              record_needed;
  logic              record_free;
  logic              packet_good;

  // Tiles in flight
  logic [1:0][2:0]   bank_tiles;
  logic [1:0]        bank_started;
  logic [1:0]        bank_left;
  logic [3:0]        error_flags;
  logic [1:0]        error_write;
  logic [1:0]        error_read;
  logic [2:0]        error_count;
  logic              error_push;
  logic              tiles_room;

  // Input buffer
  assign input_accept = s_axis_tvalid & s_axis_tready;
  assign head_valid = (buffer_count != 2'd0);
  assign head_data = buffer_data[buffer_read];
  assign head_last = buffer_last[buffer_read];
  assign head_user = buffer_user[buffer_read];
  assign buffer_count_next = buffer_count + 2'(input_accept) - 2'(head_take);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_data <= '0;
      buffer_last <= '0;
      buffer_user <= '0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      // The free entry loads on tready alone, which keeps tvalid off the 130 enables
      if (s_axis_tready) begin
        buffer_data[buffer_write] <= s_axis_tdata;
        buffer_last[buffer_write] <= s_axis_tlast;
        buffer_user[buffer_write] <= s_axis_tuser;
      end
      if (input_accept) begin
        buffer_write <= ~buffer_write;
      end
      if (head_take) begin
        buffer_read <= ~buffer_read;
      end
      buffer_count <= buffer_count_next;
      s_axis_tready <= (buffer_count_next != 2'd2);
    end
  end

  // Beat classification
  assign idle_bank = ~newest;
  assign packet_start = head_user & (state != PACKET);
  assign packet_beat = head_user & (state == PACKET);
  assign tile_start = ~head_user & ((state == IDLE) | (state == PACKET));
  assign tile_beat = ~head_user & (state == TILE);
  assign tile_cut = head_user & (state == TILE);
  assign drop_beat = ~head_user & (state == DROP);

  // A tile has 128 N beats, so its last beat index is {N - 1, 7'h7f}
  assign tile_last_index = {3'(bank_config[newest].steps - 4'd1), 7'h7f};
  assign at_tile_count = tile_beat & (beat_index == tile_last_index);
  assign early_end = head_last & ~at_tile_count;
  assign tile_end = ((tile_start | tile_beat) & (at_tile_count | head_last)) | tile_cut;
  assign start_error = error_pending | (state == PACKET);
  assign end_error = (tile_start ? start_error : tile_error_so_far) | tile_cut | (at_tile_count != head_last);

  // Resources a beat needs before it can be taken
  assign record_needed = tile_start | tile_beat | tile_cut;
  assign record_free = ~beat_valid | beat_ready;
  assign tiles_room = (bank_tiles[newest] != 3'd7) & (error_count != 3'd4);

  always_comb begin
    head_take = head_valid;
    if (record_needed & ~record_free) begin
      head_take = 1'b0;
    end
    if ((tile_start | tile_end) & ~tiles_room) begin
      head_take = 1'b0;
    end
    if (packet_start & (bank_tiles[idle_bank] != 3'd0)) begin
      head_take = 1'b0;
    end
  end

  // Parser state
  assign packet_good = head_last & (packet_index == 2'd2) & (bank_config[idle_bank].steps >= 4'd3)
                       & (bank_config[idle_bank].steps <= 4'd8);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      beat_index <= '0;
      packet_index <= '0;
      newest <= 1'b0;
      error_pending <= 1'b0;
      tile_error_so_far <= 1'b0;
    end else if (head_take) begin
      if (tile_start) begin
        beat_index <= 10'd1;
        tile_error_so_far <= start_error;
        error_pending <= 1'b0;
      end
      if (tile_beat) begin
        beat_index <= beat_index + 10'd1;
      end

      if (tile_start | tile_beat) begin
        if (at_tile_count & ~head_last) begin
          state <= DROP;
        end else if (head_last) begin
          state <= IDLE;
        end else begin
          state <= TILE;
        end
      end

      if (drop_beat & head_last) begin
        state <= IDLE;
      end

      if (packet_start) begin
        packet_index <= 2'd1;
          if (head_last) begin
          state <= IDLE;
          error_pending <= 1'b1;
        end else begin
          state <= PACKET;
        end
      end

      if (packet_beat) begin
        if (packet_index != 2'd3) begin
          packet_index <= packet_index + 2'd1;
        end
        if (head_last) begin
          state <= IDLE;
          if (packet_good) begin
            newest <= idle_bank;
          end else begin
            error_pending <= 1'b1;
          end
        end
      end
    end
  end

  // Configuration banks
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_config <= {STANDARD_CONFIG, STANDARD_CONFIG};
    end else if (head_take) begin
      if (packet_start) begin
        bank_config[idle_bank].steps <= head_data[3:0];
        bank_config[idle_bank].threshold <= head_data[31:16];
        bank_config[idle_bank].scale <= head_data[47:32];
        bank_config[idle_bank].select <= head_data[48];
      end
      if (packet_beat & (packet_index == 2'd1)) begin
        bank_config[idle_bank].sine <= head_data;
      end
      if (packet_beat & (packet_index == 2'd2)) begin
        bank_config[idle_bank].cosine <= head_data;
      end
    end
  end

  // Records to the gearbox
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_has_data <= 1'b0;
      beat_first <= 1'b0;
      beat_early <= 1'b0;
      beat_bank <= 1'b0;
    end else if (record_free) begin
      beat_valid <= head_take & record_needed;
      if (head_take & record_needed) begin
        beat_data <= head_data;
        beat_has_data <= ~tile_cut;
        beat_first <= tile_start;
        beat_early <= tile_cut | early_end;
        beat_bank <= newest;
      end
    end
  end

  // Tiles in flight per bank
  assign bank_started = {2{head_take & tile_start}} & {newest, ~newest};
  assign bank_left = {2{tile_done}} & {tile_done_bank, ~tile_done_bank};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_tiles <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_tiles[bank] <= bank_tiles[bank] + 3'(bank_started[bank]) - 3'(bank_left[bank]);
      end
    end
  end

  // Tile error flags, oldest first
  assign error_push = head_take & tile_end;
  assign tile_error = error_flags[error_read];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= '0;
      error_write <= '0;
      error_read <= '0;
      error_count <= '0;
    end else begin
      if (error_push) begin
        error_flags[error_write] <= end_error;
        error_write <= error_write + 2'd1;
      end
      if (tile_done) begin
        error_read <= error_read + 2'd1;
      end
      error_count <= error_count + 3'(error_push) - 3'(tile_done);
    end
  end

endmodule
