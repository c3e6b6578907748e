// Phase-derivative-variance quality of the tiles that rank by PDV. Pixels shift through a line of
// three rows of phases, and each step we difference, square and sum the newest complete column and
// add the two columns before into the 3 x 3 window of the pixel at tap 65, which four more stages turn
// into the variance and the key. Only the mask travels beside the phases, since valid, last and bank
// follow from the ages of the newest first and last pixels. The line steps with every input pixel,
// and without one while a finished tile's tail is still inside and the next tile has not begun, so
// each tile flushes by itself. Tiles that rank by modulation never enter the line.

module pdv_quality
  import puu_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          advance,

  input  logic          in_valid,
  input  logic [15:0]   in_phase,
  input  logic          in_mask,
  input  logic          in_last,
  input  logic          in_bank,

  input  config_t [1:0] bank_config,

  output logic          out_valid,
  output logic [15:0]   out_phase,
  output logic [7:0]    out_key,
  output logic          out_mask,
  output logic          out_last,
  output logic          out_bank,
  output logic          tail_next
);

  // Taps, in steps since a pixel came in
  localparam int COLUMN = 2 * TILE_SIDE - 1;
  localparam int CENTER = COLUMN + 2;
  localparam int PRODUCT = CENTER + 3;
  localparam int OUTPUT = CENTER + 5;
  localparam int LINE = COLUMN + TILE_SIDE + 1;
  localparam logic [6:0] AGE_LIMIT = 7'h7f;

  typedef struct packed {
    logic signed [13:0] sum;
    logic [23:0]        squares;
  } column_t;

  // Beyond the output tap a phase only serves the row above, as bits 15:4 and the borrows of its
  // differences to the right and below
  typedef struct packed {
    logic [11:0] phase;
    logic        borrow_right;
    logic        borrow_below;
  } upper_t;

  logic                  pdv_clk;
  logic                  step;
  logic                  tail_pending;

  // Tile bookkeeping
  logic [9:0]            input_pixel;
  logic                  tile_open;
  logic                  tile_first;
  logic [6:0]            first_age;
  logic [6:0]            last_age;
  logic                  newer_bank;
  logic                  older_bank;
  logic [9:0]            column_pixel;
  logic                  product_bank;
  logic                  output_bank;
  logic                  output_valid;

  // Line
  logic [15:0]           phase_line [OUTPUT + 1];
  upper_t                upper_line [OUTPUT + 1 : LINE - 1];
  logic [OUTPUT:0]       mask_line;
  logic [7:0]            output_key;

  // Column differences
  logic [4:0]            column_x;
  logic [4:0]            column_y;
  logic                  row_above;
  logic                  row_below;
  logic                  column_h;
  logic [11:0]           upper_h;
  logic [11:0]           upper_v;
  logic signed [2:0][11:0] difference_h;
  logic signed [2:0][11:0] difference_v;
  logic [3:0]            difference_class;

  // Window
  column_t               column_h_new;
  column_t               column_v_new;
  column_t               column_h_middle;
  column_t               column_v_middle;
  column_t               column_h_left;
  column_t               column_v_left;
  logic [3:0]            middle_class;
  logic                  window_left;
  logic                  window_right;
  logic signed [15:0]    window_h_sum;
  logic signed [15:0]    window_v_sum;
  logic [25:0]           window_h_squares;
  logic [25:0]           window_v_squares;
  logic [3:0]            window_class;

  // Variance and key
  logic [28:0]           spread_h;
  logic [28:0]           spread_v;
  logic [3:0]            spread_class;
  logic [22:0]           total;
  logic [15:0]           scale;
  logic [26:0]           partial_low;
  logic [18:0]           partial_high;
  logic                  partial_over;
  logic [26:0]           product_low;
  logic [18:0]           product_high;
  logic                  product_over;
  logic [27:0]           product;
  logic [7:0]            pdv_key;

  // The newer tile holds the taps up to first_age while it comes in, and the last finished tile holds
  // those from last_age on. Tiles are longer than the line, so no older tile is ever inside.
  assign output_valid = (last_age <= 7'(OUTPUT)) | (tile_open & (first_age >= 7'(OUTPUT)));
  assign output_bank = (tile_open & (first_age < 7'(OUTPUT))) ? older_bank : newer_bank;
  assign product_bank = (tile_open & (first_age < 7'(PRODUCT))) ? older_bank : newer_bank;

  // Step control
  assign step = advance & (in_valid | tail_pending);
  assign tile_first = in_valid & (input_pixel == 10'd0);
  assign tile_open = (input_pixel != 10'd0);

  // Empty steps stop once the next tile starts, because a gap inside a tile would break the
  // rows apart. Its pixels then push the old tail out. The next value leaves the unit as well,
  // because the quality unit decides its hold of a bypassed tile from it a cycle ahead.
  always_comb begin
    tail_next = tail_pending;
    if (step) begin
      if (in_valid & in_last) begin
        tail_next = 1'b1;
      end else if ((last_age == 7'(OUTPUT)) | tile_first) begin
        tail_next = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else begin
      tail_pending <= tail_next;
    end
  end

  // Open during reset, so a simulation that starts in reset clears the line's control on the first edges
  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (step | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pdv_clk)
  );

  // Tile bookkeeping
  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_pixel <= '0;
      first_age <= AGE_LIMIT;
      last_age <= AGE_LIMIT;
      newer_bank <= 1'b0;
      older_bank <= 1'b0;
      column_pixel <= '0;
    end else begin
      if (in_valid) begin
        input_pixel <= in_last ? 10'd0 : input_pixel + 10'd1;
      end
      if (tile_first) begin
        first_age <= '0;
        newer_bank <= in_bank;
        older_bank <= newer_bank;
      end else if (first_age != AGE_LIMIT) begin
        first_age <= first_age + 7'd1;
      end
      if (in_valid & in_last) begin
        last_age <= '0;
      end else if (last_age != AGE_LIMIT) begin
        last_age <= last_age + 7'd1;
      end
      column_pixel <= (first_age == 7'(COLUMN - 1)) ? 10'd0 : column_pixel + 10'd1;
    end
  end

  // Line
  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap <= OUTPUT; tap++) begin
        phase_line[tap] <= '0;
        mask_line[tap] <= 1'b0;
      end
      output_key <= '0;
      for (int tap = OUTPUT + 1; tap < LINE; tap++) begin
        upper_line[tap] <= '0;
      end
    end else begin
      phase_line[0] <= in_phase;
      mask_line[0] <= in_mask;
      for (int tap = 1; tap <= OUTPUT; tap++) begin
        phase_line[tap] <= phase_line[tap - 1];
        mask_line[tap] <= mask_line[tap - 1];
      end
      upper_line[OUTPUT + 1] <= '{
        phase:        phase_line[OUTPUT][15:4],
        borrow_right: phase_line[OUTPUT - 1][3:0] < phase_line[OUTPUT][3:0],
        borrow_below: phase_line[OUTPUT - TILE_SIDE][3:0] < phase_line[OUTPUT][3:0]
      };
      for (int tap = OUTPUT + 2; tap < LINE; tap++) begin
        upper_line[tap] <= upper_line[tap - 1];
      end
      output_key <= pdv_key;
    end
  end

  // Differences of the column at tap 63, rows y - 1 to y + 1, the phase two rows below still at the input
  assign column_x = column_pixel[4:0];
  assign column_y = column_pixel[9:5];
  assign row_above = (column_y != 5'd0);
  assign row_below = (column_y != 5'd31);
  assign column_h = (column_x != 5'd31);

  // Edge class of a window index: 0 first, 1 inside, 2 second last, 3 last
  function automatic logic [1:0] edge_class(input logic [4:0] index);
    if (index == 5'd0) begin
      return 2'd0;
    end
    if (index == 5'd30) begin
      return 2'd2;
    end
    if (index == 5'd31) begin
      return 2'd3;
    end
    return 2'd1;
  endfunction

  // wrap16(to - from) >>> 4
  function automatic logic signed [11:0] difference(input logic [15:0] to, input logic [15:0] from);
    logic [15:0] wrapped;
    wrapped = to - from;
    return wrapped[15:4];
  endfunction

  assign upper_h = upper_line[COLUMN + 31].phase - upper_line[COLUMN + 32].phase
                   - 12'(upper_line[COLUMN + 32].borrow_right);
  assign upper_v = phase_line[COLUMN][15:4] - upper_line[COLUMN + 32].phase - 12'(upper_line[COLUMN + 32].borrow_below);

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_h <= '0;
      difference_v <= '0;
      difference_class <= '0;
    end else begin
      difference_h[0] <= (column_h & row_above) ? upper_h : '0;
      difference_h[1] <= column_h ? difference(phase_line[COLUMN - 1], phase_line[COLUMN]) : '0;
      difference_h[2] <= (column_h & row_below) ? difference(phase_line[COLUMN - 33], phase_line[COLUMN - 32]) : '0;
      difference_v[0] <= row_above ? upper_v : '0;
      difference_v[1] <= (column_y <= 5'd30) ? difference(phase_line[COLUMN - 32], phase_line[COLUMN]) : '0;
      difference_v[2] <= (column_y <= 5'd29) ? difference(in_phase, phase_line[COLUMN - 32]) : '0;
      difference_class <= {edge_class(column_x), edge_class(column_y)};
    end
  end

  // Column sums and squares
  function automatic column_t column_statistics(input logic signed [2:0][11:0] values);
    column_t statistics;
    statistics.sum = '0;
    statistics.squares = '0;
    for (int row = 0; row < 3; row++) begin
      statistics.sum += 14'($signed(values[row]));
      statistics.squares += 24'($signed(values[row]) * $signed(values[row]));
    end
    return statistics;
  endfunction

  assign column_h_new = column_statistics(difference_h);
  assign column_v_new = column_statistics(difference_v);

  // Window, clipped at the left and right edges, around the pixel at tap 65
  assign window_left = (middle_class[3:2] != 2'd0);
  assign window_right = (middle_class[3:2] != 2'd3);

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_h_middle <= '0;
      column_v_middle <= '0;
      column_h_left <= '0;
      column_v_left <= '0;
      window_h_sum <= '0;
      window_v_sum <= '0;
      window_h_squares <= '0;
      window_v_squares <= '0;
      middle_class <= '0;
      window_class <= '0;
    end else begin
      column_h_middle <= column_h_new;
      column_v_middle <= column_v_new;
      column_h_left <= column_h_middle;
      column_v_left <= column_v_middle;
      window_h_sum <= (window_left ? 16'($signed(column_h_left.sum)) : 16'd0) + 16'($signed(column_h_middle.sum))
                      + (window_right ? 16'($signed(column_h_new.sum)) : 16'd0);
      window_v_sum <= (window_left ? 16'($signed(column_v_left.sum)) : 16'd0) + 16'($signed(column_v_middle.sum))
                      + (window_right ? 16'($signed(column_v_new.sum)) : 16'd0);
      window_h_squares <= (window_left ? 26'(column_h_left.squares) : 26'd0) + 26'(column_h_middle.squares)
                          + (window_right ? 26'(column_h_new.squares) : 26'd0);
      window_v_squares <= (window_left ? 26'(column_v_left.squares) : 26'd0) + 26'(column_v_middle.squares)
                          + (window_right ? 26'(column_v_new.squares) : 26'd0);
      middle_class <= difference_class;
      window_class <= middle_class;
    end
  end

  // Window positions of h (x <= 30) and of v (y <= 30)
  function automatic logic [1:0] short_span(input logic [1:0] class_code);
    return (class_code == 2'd1) ? 2'd3 : (class_code == 2'd3) ? 2'd1 : 2'd2;
  endfunction

  function automatic logic [1:0] full_span(input logic [1:0] class_code);
    return (class_code[0] ^ class_code[1]) ? 2'd3 : 2'd2;
  endfunction

  function automatic logic [3:0] count_h(input logic [3:0] class_code);
    return 4'(short_span(class_code[3:2]) * full_span(class_code[1:0]));
  endfunction

  function automatic logic [3:0] count_v(input logic [3:0] class_code);
    return 4'(full_span(class_code[3:2]) * short_span(class_code[1:0]));
  endfunction

  // n Q - S^2, at most 81 * 2047.5^2, so 29 bits
  function automatic logic [28:0] spread(input logic [25:0] squares, input logic signed [15:0] sum,
                                         input logic [3:0] count);
    logic [28:0] high;
    logic [28:0] low;
    high = (count == 4'd9) ? 29'(squares) << 3 : count[2] ? 29'(squares) << 2 : 29'(squares) << 1;
    low = (count == 4'd9 || count == 4'd3) ? 29'(squares) : (count == 4'd6) ? 29'(squares) << 1 : 29'd0;
    return high + low - 29'(sum * sum);
  endfunction

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_h <= '0;
      spread_v <= '0;
      spread_class <= '0;
    end else begin
      spread_h <= spread(window_h_squares, window_h_sum, count_h(window_class));
      spread_v <= spread(window_v_squares, window_v_sum, count_v(window_class));
      spread_class <= window_class;
    end
  end

  // ((n Q - S^2) round(65536 / n^2)) >> 16, below 2^22. The reciprocals 809, 1820 and 7282 are
  // shifts of the spread and of seven times it.
  function automatic logic [21:0] variance(input logic [28:0] spread_value, input logic [3:0] count);
    logic [38:0] single;
    logic [38:0] seven;
    logic [38:0] first;
    logic [38:0] second;
    logic [38:0] third;
    logic [38:0] fourth;
    logic [38:0] scaled;
    single = 39'(spread_value);
    seven = (single << 3) - single;
    first = '0;
    second = '0;
    third = '0;
    fourth = '0;
    case (count)
      4'd2: begin
        first = single << 14;
      end
      4'd3: begin
        first = seven << 10;
        second = seven << 4;
        third = single << 1;
      end
      4'd4: begin
        first = single << 12;
      end
      4'd6: begin
        first = seven << 8;
        second = seven << 2;
      end
      default: begin
        first = single << 10;
        second = -(seven << 5);
        third = seven;
        fourth = single << 1;
      end
    endcase
    scaled = first + second + third + fourth;
    return scaled[37:16];
  endfunction

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= 23'(variance(spread_h, count_h(spread_class))) + 23'(variance(spread_v, count_v(spread_class)));
    end
  end

  // (Vh + Vv) G in two halves of G. A partial product at bit 24 or above saturates the key by itself,
  // so it is only ORed, and the partial products below sum to less than 2^28.
  assign scale = bank_config[product_bank].scale;

  always_comb begin
    partial_low = '0;
    partial_high = '0;
    partial_over = 1'b0;
    for (int index = 0; index < 16; index++) begin
      logic [22:0] kept;
      kept = total & 23'((24'd1 << (24 - index)) - 24'd1);
      partial_over |= scale[index] & ((total & ~kept) != '0);
      if (index < 8) begin
        partial_low += scale[index] ? 27'(kept) << index : 27'd0;
      end else begin
        partial_high += scale[index] ? 19'(kept) << (index - 8) : 19'd0;
      end
    end
  end

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      product_over <= 1'b0;
    end else begin
      product_low <= partial_low;
      product_high <= partial_high;
      product_over <= partial_over;
    end
  end

  // Kp = 255 - min(255, ((Vh + Vv) G) >> 16)
  assign product = 28'(product_low) + {product_high, 8'h00};
  assign pdv_key = (product_over | (product[27:24] != 4'd0)) ? 8'd0 : ~product[23:16];

  assign out_valid = step & output_valid;
  assign out_phase = phase_line[OUTPUT];
  assign out_key = output_key;
  assign out_mask = mask_line[OUTPUT];
  assign out_last = (last_age == 7'(OUTPUT));
  assign out_bank = output_bank;

endmodule
