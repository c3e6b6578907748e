// This engine unwraps one 32 x 32 tile at a time, highest quality first. We load the tile into three SRAMs
// (phase, quality and wrap count, bucket links), flood it from the start pixel with one pop of the highest
// non-empty bucket stack every four cycles, and unload it in raster order while the next tile loads. The link
// and wrap-count writes of each pop's pushes wait in a short queue, and the next pops read through it.

module unwrap_engine (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load_valid,
  output logic        load_ready,
  input  logic [15:0] load_phase,
  input  logic [7:0]  load_key,
  input  logic        load_mask,
  input  logic        load_last,

  input  logic        start_valid,
  output logic        start_ready,
  input  logic [9:0]  start_pixel,
  input  logic        start_none,
  input  logic        start_error,

  output logic        unload_valid,
  input  logic        unload_ready,
  output logic [63:0] unload_data,
  output logic        unload_last,
  output logic        unload_error
);

  localparam int QueueDepth = 8;

  typedef enum logic [1:0] {
    MODE_LOAD,
    MODE_START,
    MODE_UNWRAP,
    MODE_DRAIN
  } mode_t;

  // Pixel index is {y, x}, a word holds the 2x2 block {y[4:1], x[4:1]}, a lane is {y[0], x[0]}
  function automatic logic [7:0] word_of(input logic [9:0] pixel);
    return {pixel[9:6], pixel[4:1]};
  endfunction

  function automatic logic [1:0] lane_of(input logic [9:0] pixel);
    return {pixel[5], pixel[0]};
  endfunction

  function automatic logic [3:0] lane_bit(input logic [1:0] lane);
    return 4'b0001 << lane;
  endfunction

  // Wrap count of a neighbour at the 16-bit phase difference from its parent
  function automatic logic [7:0] wrap_from(input logic [15:0] parent_phase, input logic [7:0] parent_wrap,
                                           input logic [15:0] phase);
    logic [15:0] difference;
    logic [17:0] total;
    difference = phase - parent_phase;
    total = {2'b00, parent_phase} + {{2{difference[15]}}, difference};
    if (total[17]) begin
      return parent_wrap - 8'd1;
    end
    if (total[16]) begin
      return parent_wrap + 8'd1;
    end
    return parent_wrap;
  endfunction

  logic clk;
  logic busy;

  mode_t mode;
  logic [1:0] slot;
  logic first_pop;
  logic tile_error;

  // Pop state
  logic [9:0] pop_pixel;
  logic [3:0] pop_bucket;
  logic [15:0] pop_phase;
  logic [7:0] pop_wrap;
  logic push_h0;
  logic push_v0;
  logic push_h1;
  logic push_v1;
  logic visited_h1;
  logic link_hit_held;
  logic [10:0] link_hit_next_held;
  logic wrap_hit_held;
  logic [7:0] wrap_hit_value_held;

  // Load state
  logic [9:0] load_count;
  logic [15:0] even_phase;
  logic [7:0] even_key;
  logic even_mask;
  logic pair_pending;
  logic [8:0] pair_index;
  logic [31:0] pair_phase;
  logic [15:0] pair_key;
  logic [1:0] pair_mask;
  logic turn;

  // Unload state
  logic unload_active;
  logic [8:0] unload_count;
  logic unload_inflight;
  logic beat_staged;
  logic beat_row;
  logic beat_last;
  logic [1:0] beat_visited;

  // Memory ports and their registered read data
  logic link_enable;
  logic link_write;
  logic [7:0] link_address;
  logic [47:0] link_write_data;
  logic [47:0] link_write_mask;
  logic [47:0] link_read_data;
  logic [47:0] link_data;
  logic link_reading;

  logic quality_enable;
  logic quality_write;
  logic [7:0] quality_address;
  logic [63:0] quality_write_data;
  logic [63:0] quality_write_mask;
  logic [63:0] quality_read_data;
  logic [63:0] quality_data;
  logic quality_reading;

  logic phase_enable;
  logic phase_write;
  logic [7:0] phase_address;
  logic [63:0] phase_write_data;
  logic [63:0] phase_write_mask;
  logic [63:0] phase_read_data;
  logic [63:0] phase_data;
  logic phase_reading;

  // Visited lookups
  logic [7:0] first_word;
  logic [3:0] first_flags;
  logic [7:0] second_word;
  logic [3:0] second_flags;

  // Engine clock gate
  assign busy = mode == MODE_UNWRAP || mode == MODE_DRAIN || pair_pending || unload_active || unload_inflight
                || beat_staged || unload_valid;

  // The clock also runs during reset. A simulation that starts in reset sees no reset edge, and the flops
  // then clear on the first clock edges instead
  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (busy | load_valid | start_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // Neighbours of the popped pixel
  logic [1:0] pop_lane;
  logic [9:0] pixel_h0;
  logic [9:0] pixel_v0;
  logic [9:0] pixel_h1;
  logic [9:0] pixel_v1;
  logic inside_h1;
  logic inside_v1;

  assign pop_lane = lane_of(pop_pixel);
  assign pixel_h0 = pop_pixel ^ 10'd1;
  assign pixel_v0 = pop_pixel ^ 10'd32;
  assign pixel_h1 = pop_pixel[0] ? pop_pixel + 10'd1 : pop_pixel - 10'd1;
  assign pixel_v1 = pop_pixel[5] ? pop_pixel + 10'd32 : pop_pixel - 10'd32;
  assign inside_h1 = pop_pixel[4:0] != 5'd0 && pop_pixel[4:0] != 5'd31;
  assign inside_v1 = pop_pixel[9:5] != 5'd0 && pop_pixel[9:5] != 5'd31;

  // Bucket heads and push queue
  logic heads_any;
  logic [3:0] heads_best;
  logic [9:0] heads_best_pixel;
  logic pop_valid;
  logic [10:0] pop_next;
  logic first_valid;
  logic [9:0] first_pixel;
  logic [1:0] first_lane;
  logic [3:0] first_bucket;
  logic [7:0] first_wrap;
  logic [10:0] first_next;
  logic second_valid;
  logic [3:0] second_bucket;
  logic [7:0] second_wrap;
  logic [10:0] second_next;

  logic link_drain;
  logic link_valid;
  logic [9:0] link_pixel;
  logic [10:0] link_next;
  logic wrap_drain;
  logic wrap_valid;
  logic [9:0] wrap_pixel;
  logic [7:0] wrap_value;
  logic [$clog2(QueueDepth):0] wrap_count;
  logic link_hit;
  logic [10:0] link_hit_next;
  logic wrap_hit;
  logic [7:0] wrap_hit_value;

  bucket_heads u_bucket_heads (
    .clk           (clk),
    .rst_n         (rst_n),
    .any           (heads_any),
    .best          (heads_best),
    .best_pixel    (heads_best_pixel),
    .pop_valid     (pop_valid),
    .pop_bucket    (pop_bucket),
    .pop_next      (pop_next),
    .first_valid   (first_valid),
    .first_bucket  (first_bucket),
    .first_pixel   (first_pixel),
    .first_next    (first_next),
    .second_valid  (second_valid),
    .second_bucket (second_bucket),
    .second_pixel  (pixel_v0),
    .second_next   (second_next)
  );

  push_queue #(
    .DEPTH (QueueDepth)
  ) u_push_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .first_valid    (first_valid),
    .first_pixel    (first_pixel),
    .first_next     (first_next),
    .first_wrap     (first_wrap),
    .second_valid   (second_valid),
    .second_pixel   (pixel_v0),
    .second_next    (second_next),
    .second_wrap    (second_wrap),
    .link_drain     (link_drain),
    .link_valid     (link_valid),
    .link_pixel     (link_pixel),
    .link_next      (link_next),
    .wrap_drain     (wrap_drain),
    .wrap_valid     (wrap_valid),
    .wrap_pixel     (wrap_pixel),
    .wrap_value     (wrap_value),
    .wrap_count     (wrap_count),
    .lookup_pixel   (pop_pixel),
    .link_hit       (link_hit),
    .link_hit_next  (link_hit_next),
    .wrap_hit       (wrap_hit),
    .wrap_hit_value (wrap_hit_value)
  );

  // Slot S0: bucket select, counting the vertical push of the last pop
  logic [1:0] lane_v1;
  logic [3:0] bucket_v1;
  logic take_v1;
  logic stall;
  logic done;
  logic pop_start;
  logic [9:0] select_pixel;
  logic [3:0] select_bucket;

  assign lane_v1 = pop_lane ^ 2'd2;
  assign bucket_v1 = quality_data[16 * lane_v1 + 12 +: 4];
  assign take_v1 = push_v1 && (!heads_any || bucket_v1 >= heads_best);
  assign select_pixel = first_pop ? pop_pixel : take_v1 ? pixel_v1 : heads_best_pixel;
  assign select_bucket = take_v1 ? bucket_v1 : heads_best;

  // We look up h1 of both candidates in S0 so that S1 can tell a needed Wh read from a free write slot.
  // The vertical push of this S0 can land on h1 of the best head, so it counts as visited too.
  logic [9:0] best_h1;
  logic [9:0] last_h1;
  logic select_visited_h1;

  assign best_h1 = heads_best_pixel[0] ? heads_best_pixel + 10'd1 : heads_best_pixel - 10'd1;
  assign last_h1 = first_pop ? pixel_h1 : pixel_v1[0] ? pixel_v1 + 10'd1 : pixel_v1 - 10'd1;
  assign select_visited_h1 = first_pop || take_v1 ? second_flags[lane_of(last_h1)]
                             : first_flags[lane_of(best_h1)] || (push_v1 && pixel_v1 == best_h1);

  // S1 and S2 may have no write slot, so S0 turns into a drain cycle until the queue has room for its own
  // push and the two of S2
  assign stall = 32'(wrap_count) + push_v1 > QueueDepth - 2;
  assign done = !first_pop && !heads_any && !push_v1;
  assign pop_start = mode == MODE_UNWRAP && slot == 2'd0 && !stall && !done;

  // Slot S2: the popped pixel's link and wrap count
  logic [15:0] phase_p;
  logic [7:0] wrap_p;

  assign pop_next = link_hit_held ? link_hit_next_held : link_data[12 * pop_lane +: 11];
  assign wrap_p = wrap_hit_held ? wrap_hit_value_held : quality_data[16 * pop_lane +: 8];
  assign phase_p = phase_data[16 * pop_lane +: 16];
  assign pop_valid = mode == MODE_UNWRAP && slot == 2'd2 && !first_pop;

  // Pushes: v1 of the last pop in S0, h0 and v0 in S2, h1 in S3
  logic [15:0] parent_phase;
  logic [7:0] parent_wrap;
  logic [1:0] lane_v0;

  assign first_pixel = slot == 2'd0 ? pixel_v1 : slot == 2'd2 ? pixel_h0 : pixel_h1;
  assign first_lane = slot == 2'd0 ? lane_v1 : pop_lane ^ 2'd1;
  assign first_bucket = quality_data[16 * first_lane + 12 +: 4];
  assign parent_phase = slot == 2'd2 ? phase_p : pop_phase;
  assign parent_wrap = slot == 2'd2 ? wrap_p : pop_wrap;
  assign first_wrap = wrap_from(parent_phase, parent_wrap, phase_data[16 * first_lane +: 16]);

  assign lane_v0 = pop_lane ^ 2'd2;
  assign second_bucket = quality_data[16 * lane_v0 + 12 +: 4];
  assign second_wrap = wrap_from(phase_p, wrap_p, phase_data[16 * lane_v0 +: 16]);

  always_comb begin
    first_valid = 1'b0;
    second_valid = 1'b0;
    if (mode == MODE_UNWRAP) begin
      case (slot)
        2'd0: first_valid = pop_start && push_v1;
        2'd2: begin
          first_valid = push_h0;
          second_valid = push_v0;
        end
        2'd3: first_valid = push_h1;
        default: ;
      endcase
    end
  end

  // Queue drains
  logic drain_cycle;
  logic push_h1_next;

  assign push_h1_next = inside_h1 && !visited_h1;

  assign drain_cycle = mode == MODE_DRAIN || (mode == MODE_UNWRAP && slot == 2'd0 && stall);
  assign link_drain = link_valid && (drain_cycle || (mode == MODE_UNWRAP && slot != 2'd0));

  always_comb begin
    wrap_drain = drain_cycle;
    if (mode == MODE_UNWRAP) begin
      case (slot)
        2'd1: wrap_drain = !push_h1_next;
        2'd2: wrap_drain = !push_v1;
        2'd3: wrap_drain = 1'b1;
        default: ;
      endcase
    end
    wrap_drain = wrap_drain && wrap_valid;
  end

  // Load and unload turns
  logic load_accept;
  logic pair_write;
  logic unload_read;
  logic [7:0] pair_word;
  logic [7:0] unload_word;
  logic [3:0] pair_lanes;

  assign load_ready = mode == MODE_LOAD && (!unload_active || unload_count > load_count[9:1])
                      && (!load_count[0] || !pair_pending || !turn);
  assign load_accept = load_valid && load_ready;
  assign pair_write = pair_pending && !turn;
  assign unload_read = unload_active && turn && (!beat_staged || !unload_valid);
  assign pair_word = {pair_index[8:5], pair_index[3:0]};
  assign unload_word = {unload_count[8:5], unload_count[3:0]};
  assign pair_lanes = pair_index[4] ? 4'b1100 : 4'b0011;

  // Memory ports
  always_comb begin
    link_enable = 1'b0;
    link_write = 1'b0;
    link_address = word_of(link_pixel);
    link_write_data = {4{1'b0, link_next}};
    link_write_mask = 48'h7ff << (12 * lane_of(link_pixel));

    quality_enable = 1'b0;
    quality_write = 1'b0;
    quality_address = word_of(wrap_pixel);
    quality_write_data = {4{8'd0, wrap_value}};
    quality_write_mask = 64'hff << (16 * lane_of(wrap_pixel));

    phase_enable = 1'b0;
    phase_write = 1'b0;
    phase_address = word_of(select_pixel);
    phase_write_data = {2{pair_phase}};
    phase_write_mask = '0;

    if (link_drain) begin
      link_enable = 1'b1;
      link_write = 1'b1;
    end
    if (wrap_drain) begin
      quality_enable = 1'b1;
      quality_write = 1'b1;
    end

    if (mode == MODE_UNWRAP) begin
      case (slot)
        2'd0: begin
          if (pop_start) begin
            link_enable = !first_pop;
            link_address = word_of(select_pixel);
            quality_enable = 1'b1;
            quality_address = word_of(select_pixel);
            phase_enable = 1'b1;
          end
        end
        2'd1: begin
          if (push_h1_next) begin
            quality_enable = 1'b1;
            quality_address = word_of(pixel_h1);
            phase_enable = 1'b1;
            phase_address = word_of(pixel_h1);
          end
        end
        2'd2: begin
          if (push_v1) begin
            quality_enable = 1'b1;
            quality_address = word_of(pixel_v1);
            phase_enable = 1'b1;
            phase_address = word_of(pixel_v1);
          end
        end
        default: ;
      endcase
    end

    if (pair_write) begin
      link_enable = 1'b1;
      link_write = 1'b1;
      link_address = pair_word;
      link_write_data = {2{pair_mask[1], 11'd0, pair_mask[0], 11'd0}};
      link_write_mask = {pair_lanes[3], 11'd0, pair_lanes[2], 11'd0, pair_lanes[1], 11'd0, pair_lanes[0], 11'd0};
      quality_enable = 1'b1;
      quality_write = 1'b1;
      quality_address = pair_word;
      quality_write_data = {2{pair_key[15:8], 8'd0, pair_key[7:0], 8'd0}};
      quality_write_mask = {{16{pair_lanes[3]}}, {16{pair_lanes[2]}}, {16{pair_lanes[1]}}, {16{pair_lanes[0]}}};
      phase_enable = 1'b1;
      phase_write = 1'b1;
      phase_address = pair_word;
      phase_write_mask = quality_write_mask;
    end
    if (unload_read) begin
      link_enable = 1'b1;
      link_address = unload_word;
      quality_enable = 1'b1;
      quality_address = unload_word;
      phase_enable = 1'b1;
      phase_address = unload_word;
    end
  end

  // The SRAMs run on the engine's gated clock, since every access of theirs comes from this engine
  sram_256x48 u_link_memory (
    .clk        (clk),
    .enable     (link_enable),
    .write      (link_write),
    .address    (link_address),
    .write_data (link_write_data),
    .write_mask (link_write_mask),
    .read_data  (link_read_data)
  );

  sram_256x64 u_quality_memory (
    .clk        (clk),
    .enable     (quality_enable),
    .write      (quality_write),
    .address    (quality_address),
    .write_data (quality_write_data),
    .write_mask (quality_write_mask),
    .read_data  (quality_read_data)
  );

  sram_256x64 u_phase_memory (
    .clk        (clk),
    .enable     (phase_enable),
    .write      (phase_write),
    .address    (phase_address),
    .write_data (phase_write_data),
    .write_mask (phase_write_mask),
    .read_data  (phase_read_data)
  );

  // Read data registers next to the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reading <= 1'b0;
      quality_reading <= 1'b0;
      phase_reading <= 1'b0;
      link_data <= '0;
      quality_data <= '0;
      phase_data <= '0;
    end else begin
      link_reading <= link_enable && !link_write;
      quality_reading <= quality_enable && !quality_write;
      phase_reading <= phase_enable && !phase_write;
      if (link_reading) begin
        link_data <= link_read_data;
      end
      if (quality_reading) begin
        quality_data <= quality_read_data;
      end
      if (phase_reading) begin
        phase_data <= phase_read_data;
      end
    end
  end

  // Visited flags
  logic visited_write;
  logic [7:0] visited_word;
  logic [3:0] visited_lanes;
  logic [3:0] visited_value;
  logic start_accept;

  assign start_ready = mode == MODE_START && !pair_pending && !unload_inflight && !beat_staged;
  assign start_accept = start_valid && start_ready;

  always_comb begin
    visited_write = first_valid || second_valid;
    visited_word = word_of(first_pixel);
    visited_lanes = (first_valid ? lane_bit(first_lane) : 4'd0) | (second_valid ? lane_bit(lane_v0) : 4'd0);
    visited_value = 4'b1111;
    if (load_accept) begin
      visited_write = 1'b1;
      visited_word = word_of(load_count);
      visited_lanes = lane_bit(lane_of(load_count));
      visited_value = {4{load_mask}};
    end
    if (start_accept) begin
      visited_write = !start_none;
      visited_word = word_of(start_pixel);
      visited_lanes = lane_bit(lane_of(start_pixel));
    end
  end

  // Two lookup ports, shared by slot: S0 looks up h1 of both candidates, S1 the own block and v1,
  // and unload the block it reads
  always_comb begin
    first_word = unload_word;
    second_word = word_of(pixel_v1);
    if (mode == MODE_UNWRAP) begin
      first_word = word_of(pop_pixel);
      if (slot == 2'd0) begin
        first_word = word_of(best_h1);
        second_word = word_of(last_h1);
      end
    end
  end

  visited_flags u_visited_flags (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (visited_write),
    .write_word       (visited_word),
    .write_lanes      (visited_lanes),
    .write_value      (visited_value),
    .first_word       (first_word),
    .first_flags      (first_flags),
    .second_word      (second_word),
    .second_flags     (second_flags)
  );

  // Tile sequence and pop slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_LOAD;
      slot <= '0;
      first_pop <= 1'b0;
      tile_error <= 1'b0;
      pop_pixel <= '0;
      pop_bucket <= '0;
      pop_phase <= '0;
      pop_wrap <= '0;
      push_h0 <= 1'b0;
      push_v0 <= 1'b0;
      push_h1 <= 1'b0;
      push_v1 <= 1'b0;
      visited_h1 <= 1'b0;
      link_hit_held <= 1'b0;
      link_hit_next_held <= '0;
      wrap_hit_held <= 1'b0;
      wrap_hit_value_held <= '0;
    end else begin
      case (mode)
        MODE_LOAD: begin
          if (load_accept && load_last) begin
            mode <= MODE_START;
          end
        end

        MODE_START: begin
          if (start_accept) begin
            tile_error <= start_error;
            pop_pixel <= start_pixel;
            first_pop <= !start_none;
            mode <= start_none ? MODE_LOAD : MODE_UNWRAP;
          end
        end

        MODE_UNWRAP: begin
          case (slot)
            2'd0: begin
              if (pop_start) begin
                pop_pixel <= select_pixel;
                pop_bucket <= select_bucket;
                visited_h1 <= select_visited_h1;
                slot <= 2'd1;
              end else if (done) begin
                mode <= MODE_DRAIN;
              end
            end
            2'd1: begin
              push_h0 <= !first_flags[pop_lane ^ 2'd1];
              push_v0 <= !first_flags[pop_lane ^ 2'd2];
              push_h1 <= push_h1_next;
              push_v1 <= inside_v1 && !second_flags[pop_lane ^ 2'd2];
              link_hit_held <= link_hit;
              link_hit_next_held <= link_hit_next;
              wrap_hit_held <= wrap_hit;
              wrap_hit_value_held <= wrap_hit_value;
              slot <= 2'd2;
            end
            2'd2: begin
              pop_phase <= phase_p;
              pop_wrap <= wrap_p;
              slot <= 2'd3;
            end
            default: begin
              first_pop <= 1'b0;
              slot <= 2'd0;
            end
          endcase
        end

        default: begin
          if (!wrap_valid) begin
            mode <= MODE_LOAD;
          end
        end
      endcase
    end
  end

  // Load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
      even_phase <= '0;
      even_key <= '0;
      even_mask <= 1'b0;
      pair_pending <= 1'b0;
      pair_index <= '0;
      pair_phase <= '0;
      pair_key <= '0;
      pair_mask <= '0;
      turn <= 1'b0;
    end else begin
      turn <= !turn;
      if (pair_write) begin
        pair_pending <= 1'b0;
      end
      if (load_accept) begin
        load_count <= load_count + 10'd1;
        if (!load_count[0]) begin
          even_phase <= load_phase;
          even_key <= load_key;
          even_mask <= load_mask;
        end else begin
          pair_pending <= 1'b1;
          pair_index <= load_count[9:1];
          pair_phase <= {load_phase, even_phase};
          pair_key <= {load_key, even_key};
          pair_mask <= {load_mask, even_mask};
        end
      end
    end
  end

  // Unload
  logic [31:0] word_even;
  logic [31:0] word_odd;

  function automatic logic [31:0] pixel_word(input logic [1:0] lane, input logic visited, input logic [47:0] link,
                                              input logic [63:0] quality, input logic [63:0] phase);
    return {7'd0, link[12 * lane + 11] || !visited, quality[16 * lane +: 8], phase[16 * lane +: 16]};
  endfunction

  assign word_even = pixel_word({beat_row, 1'b0}, beat_visited[0], link_data, quality_data, phase_data);
  assign word_odd = pixel_word({beat_row, 1'b1}, beat_visited[1], link_data, quality_data, phase_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_active <= 1'b0;
      unload_count <= '0;
      unload_inflight <= 1'b0;
      beat_staged <= 1'b0;
      beat_row <= 1'b0;
      beat_last <= 1'b0;
      beat_visited <= '0;
      unload_valid <= 1'b0;
      unload_data <= '0;
      unload_last <= 1'b0;
      unload_error <= 1'b0;
    end else begin
      if ((mode == MODE_DRAIN && !wrap_valid) || (start_accept && start_none)) begin
        unload_active <= 1'b1;
      end

      unload_inflight <= unload_read;
      if (unload_read) begin
        unload_count <= unload_count + 9'd1;
        beat_row <= unload_count[4];
        beat_last <= &unload_count;
        beat_visited <= unload_count[4] ? first_flags[3:2] : first_flags[1:0];
        if (&unload_count) begin
          unload_active <= 1'b0;
        end
      end

      if (unload_valid && unload_ready) begin
        unload_valid <= 1'b0;
      end
      if (beat_staged && (!unload_valid || unload_ready)) begin
        unload_valid <= 1'b1;
        unload_data <= {word_odd, word_even};
        unload_last <= beat_last;
        unload_error <= tile_error;
      end
      beat_staged <= unload_inflight || (beat_staged && unload_valid && !unload_ready);
    end
  end

  // A wrap count that drains in S1, after W0's read was sampled, must reach the pop through the bypass
  logic [7:0] drained_wrap;
  logic drained_into_pop;

  assign drained_wrap = quality_write_data[16 * pop_lane +: 8];
  assign drained_into_pop = mode == MODE_UNWRAP && slot == 2'd1 && quality_enable && quality_write
                            && quality_address == word_of(pop_pixel) && quality_write_mask[16 * pop_lane];

  assert property (@(posedge clk) disable iff (!rst_n)
    drained_into_pop |=> wrap_p == $past(drained_wrap));

endmodule
