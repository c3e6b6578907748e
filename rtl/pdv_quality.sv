// Phase-derivative-variance quality. Pixels shift through a line buffer of three rows and a
// pixel. Each step we take the horizontal and vertical differences of one column around tap 64,
// sum them and their squares, and add three columns into the 3 x 3 window of the pixel at tap
// 65, four stages in all, and the variance and key take seven more. The buffer steps only with
// an input pixel, or without one while the tail of a finished tile is still inside and the next
// tile has not begun, so each tile flushes out by itself and a full stream loses no cycle.

module pdv_quality
  import puu_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          advance,

  input  logic          in_valid,
  input  logic [15:0]   in_phase,
  input  logic [7:0]    in_key,
  input  logic          in_mask,
  input  logic          in_last,
  input  logic          in_bank,

  input  config_t [1:0] bank_config,

  output logic          out_valid,
  output logic [15:0]   out_phase,
  output logic [7:0]    out_key,
  output logic          out_mask,
  output logic          out_last,
  output logic          out_bank
);

  localparam int CENTER = 2 * TILE_SIDE + 1;
  localparam int LINE = 3 * TILE_SIDE + 1;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       bank;
    logic       mask;
    logic [7:0] key;
  } tag_t;

  typedef struct packed {
    tag_t        tag;
    logic [15:0] phase;
  } pixel_t;

  typedef struct packed {
    logic signed [13:0] sum;
    logic [23:0]        squares;
    logic [1:0]         count;
  } column_t;

  logic                  pdv_clk;
  logic                  step;
  logic                  tail_pending;
  logic [9:0]            input_pixel;

  // Line buffer, with tags only up to the centre
  logic [15:0]           phase_line [LINE];
  tag_t                  tag_line [CENTER + 1];
  logic [9:0]            column_pixel;
  logic [9:0]            center_pixel;

  // Column differences
  logic [4:0]            column_x;
  logic [4:0]            column_y;
  logic                  row_above;
  logic                  row_below;
  logic                  row_below_v;
  logic                  row_here_v;
  logic                  column_h;
  logic [15:0]           phase_above;
  logic [15:0]           phase_above_right;
  logic [15:0]           phase_here;
  logic [15:0]           phase_here_right;
  logic [15:0]           phase_below;
  logic [15:0]           phase_below_right;
  logic [15:0]           phase_two_below;
  pixel_t                difference_pixel;
  logic [4:0]            difference_x;
  logic signed [2:0][11:0] difference_h;
  logic signed [2:0][11:0] difference_v;
  logic [1:0]            difference_h_count;
  logic [1:0]            difference_v_count;

  // Column sums and squares
  pixel_t                square_pixel;
  logic [4:0]            square_x;
  logic [2:0][22:0]      square_h;
  logic [2:0][22:0]      square_v;
  logic signed [13:0]    square_h_sum;
  logic signed [13:0]    square_v_sum;
  logic [1:0]            square_h_count;
  logic [1:0]            square_v_count;

  pixel_t                column_pixel_record;
  logic [4:0]            column_center_x;
  column_t               column_h_now;
  column_t               column_v_now;
  column_t               column_h_previous;
  column_t               column_v_previous;
  column_t               column_h_oldest;
  column_t               column_v_oldest;

  // Window
  logic                  window_left;
  logic                  window_right;
  column_t               left_h;
  column_t               left_v;
  column_t               right_h;
  column_t               right_v;
  pixel_t                window_pixel;
  logic signed [15:0]    window_h_sum;
  logic signed [15:0]    window_v_sum;
  logic [25:0]           window_h_squares;
  logic [25:0]           window_v_squares;
  logic [3:0]            window_h_count;
  logic [3:0]            window_v_count;

  // Variance
  pixel_t                moment_pixel;
  logic [28:0]           moment_h_count_squares;
  logic [28:0]           moment_v_count_squares;
  logic [28:0]           moment_h_sum_square;
  logic [28:0]           moment_v_sum_square;
  logic [3:0]            moment_h_count;
  logic [3:0]            moment_v_count;

  pixel_t                spread_pixel;
  logic [28:0]           spread_h;
  logic [28:0]           spread_v;
  logic [14:0]           spread_h_reciprocal;
  logic [14:0]           spread_v_reciprocal;

  pixel_t                scaled_pixel;
  logic [36:0]           scaled_h_low;
  logic [35:0]           scaled_h_high;
  logic [36:0]           scaled_v_low;
  logic [35:0]           scaled_v_high;
  logic [43:0]           scaled_h;
  logic [43:0]           scaled_v;

  pixel_t                variance_pixel;
  logic [27:0]           variance_h;
  logic [27:0]           variance_v;

  // Key
  pixel_t                total_pixel;
  logic [28:0]           total;
  logic [15:0]           total_scale;
  logic                  total_select;

  pixel_t                product_pixel;
  logic [36:0]           product_low;
  logic [36:0]           product_high;
  logic                  product_select;
  logic [44:0]           product;
  logic [7:0]            pdv_key;

  pixel_t                key_pixel;

  // Step control
  assign step = advance & (in_valid | tail_pending);

  // Empty steps stop once the next tile starts, because a gap inside a tile would break the
  // rows apart. Its pixels then push the old tail out.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else if (step) begin
      if (in_valid & in_last) begin
        tail_pending <= 1'b1;
      end else if ((key_pixel.tag.valid & key_pixel.tag.last) | (in_valid & (input_pixel == 10'd0))) begin
        tail_pending <= 1'b0;
      end
    end
  end

  // Open during reset, so a simulation that starts in reset clears the line buffer's control on the first edges
  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (step | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pdv_clk)
  );

  // Line buffer
  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_pixel <= '0;
      for (int tap = 0; tap < LINE; tap++) begin
        phase_line[tap] <= '0;
      end
      for (int tap = 0; tap <= CENTER; tap++) begin
        tag_line[tap] <= '0;
      end
    end else begin
      if (in_valid) begin
        input_pixel <= in_last ? 10'd0 : input_pixel + 10'd1;
      end
      phase_line[0] <= in_phase;
      tag_line[0] <= '{
        valid: in_valid,
        first: in_valid & (input_pixel == 10'd0),
        last:  in_last,
        bank:  in_bank,
        mask:  in_mask,
        key:   in_key
      };
      for (int tap = 1; tap < LINE; tap++) begin
        phase_line[tap] <= phase_line[tap - 1];
      end
      for (int tap = 1; tap <= CENTER; tap++) begin
        tag_line[tap] <= tag_line[tap - 1];
      end
    end
  end

  // Positions of the column tap and the centre
  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pixel <= '0;
      center_pixel <= '0;
    end else begin
      column_pixel <= tag_line[CENTER - 2].first ? 10'd0 : column_pixel + 10'd1;
      center_pixel <= column_pixel;
    end
  end

  // Differences of one column, rows y - 1 to y + 1 around tap 64
  assign column_x = column_pixel[4:0];
  assign column_y = column_pixel[9:5];
  assign row_above = (column_y != 5'd0);
  assign row_below = (column_y != 5'd31);
  assign row_here_v = (column_y <= 5'd30);
  assign row_below_v = (column_y <= 5'd29);
  assign column_h = (column_x != 5'd31);
  assign phase_above = phase_line[CENTER + 31];
  assign phase_above_right = phase_line[CENTER + 30];
  assign phase_here = phase_line[CENTER - 1];
  assign phase_here_right = phase_line[CENTER - 2];
  assign phase_below = phase_line[CENTER - 33];
  assign phase_below_right = phase_line[CENTER - 34];
  assign phase_two_below = phase_line[0];

  // wrap16(to - from) >>> 4
  function automatic logic signed [11:0] difference(input logic [15:0] to, input logic [15:0] from);
    logic [15:0] wrapped;
    wrapped = to - from;
    return wrapped[15:4];
  endfunction

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_pixel <= '0;
      difference_x <= '0;
      difference_h <= '0;
      difference_v <= '0;
      difference_h_count <= '0;
      difference_v_count <= '0;
    end else begin
      difference_pixel <= '{tag: tag_line[CENTER], phase: phase_line[CENTER]};
      difference_x <= center_pixel[4:0];
      difference_h[0] <= (column_h & row_above) ? difference(phase_above_right, phase_above) : '0;
      difference_h[1] <= column_h ? difference(phase_here_right, phase_here) : '0;
      difference_h[2] <= (column_h & row_below) ? difference(phase_below_right, phase_below) : '0;
      difference_v[0] <= row_above ? difference(phase_here, phase_above) : '0;
      difference_v[1] <= row_here_v ? difference(phase_below, phase_here) : '0;
      difference_v[2] <= row_below_v ? difference(phase_two_below, phase_below) : '0;
      difference_h_count <= column_h ? (2'd1 + 2'(row_above) + 2'(row_below)) : 2'd0;
      difference_v_count <= 2'(row_above) + 2'(row_here_v) + 2'(row_below_v);
    end
  end

  // Squares and column sums
  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_pixel <= '0;
      square_x <= '0;
      square_h <= '0;
      square_v <= '0;
      square_h_sum <= '0;
      square_v_sum <= '0;
      square_h_count <= '0;
      square_v_count <= '0;
    end else begin
      square_pixel <= difference_pixel;
      square_x <= difference_x;
      for (int row = 0; row < 3; row++) begin
        square_h[row] <= 23'($signed(difference_h[row]) * $signed(difference_h[row]));
        square_v[row] <= 23'($signed(difference_v[row]) * $signed(difference_v[row]));
      end
      square_h_sum <= 14'($signed(difference_h[0])) + 14'($signed(difference_h[1]))
                      + 14'($signed(difference_h[2]));
      square_v_sum <= 14'($signed(difference_v[0])) + 14'($signed(difference_v[1]))
                      + 14'($signed(difference_v[2]));
      square_h_count <= difference_h_count;
      square_v_count <= difference_v_count;
    end
  end

  // Column statistics and the two columns before
  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pixel_record <= '0;
      column_center_x <= '0;
      column_h_now <= '0;
      column_v_now <= '0;
      column_h_previous <= '0;
      column_v_previous <= '0;
      column_h_oldest <= '0;
      column_v_oldest <= '0;
    end else begin
      column_pixel_record <= square_pixel;
      column_center_x <= square_x;
      column_h_now <= '{sum: square_h_sum, squares: 24'(square_h[0]) + 24'(square_h[1]) + 24'(square_h[2]),
                        count: square_h_count};
      column_v_now <= '{sum: square_v_sum, squares: 24'(square_v[0]) + 24'(square_v[1]) + 24'(square_v[2]),
                        count: square_v_count};
      column_h_previous <= column_h_now;
      column_v_previous <= column_v_now;
      column_h_oldest <= column_h_previous;
      column_v_oldest <= column_v_previous;
    end
  end

  // Window sums, clipped at the left and right edges
  assign window_left = (column_center_x != 5'd0);
  assign window_right = (column_center_x != 5'd31);
  assign left_h = window_left ? column_h_oldest : '0;
  assign left_v = window_left ? column_v_oldest : '0;
  assign right_h = window_right ? column_h_now : '0;
  assign right_v = window_right ? column_v_now : '0;

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pixel <= '0;
      window_h_sum <= '0;
      window_v_sum <= '0;
      window_h_squares <= '0;
      window_v_squares <= '0;
      window_h_count <= '0;
      window_v_count <= '0;
    end else begin
      window_pixel <= column_pixel_record;
      window_h_sum <= 16'($signed(left_h.sum)) + 16'($signed(column_h_previous.sum))
                      + 16'($signed(right_h.sum));
      window_v_sum <= 16'($signed(left_v.sum)) + 16'($signed(column_v_previous.sum))
                      + 16'($signed(right_v.sum));
      window_h_squares <= 26'(left_h.squares) + 26'(column_h_previous.squares) + 26'(right_h.squares);
      window_v_squares <= 26'(left_v.squares) + 26'(column_v_previous.squares) + 26'(right_v.squares);
      window_h_count <= 4'(left_h.count) + 4'(column_h_previous.count) + 4'(right_h.count);
      window_v_count <= 4'(left_v.count) + 4'(column_v_previous.count) + 4'(right_v.count);
    end
  end

  // n Q and S^2
  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_pixel <= '0;
      moment_h_count_squares <= '0;
      moment_v_count_squares <= '0;
      moment_h_sum_square <= '0;
      moment_v_sum_square <= '0;
      moment_h_count <= '0;
      moment_v_count <= '0;
    end else begin
      moment_pixel <= window_pixel;
      moment_h_count_squares <= 29'(window_h_squares * window_h_count);
      moment_v_count_squares <= 29'(window_v_squares * window_v_count);
      moment_h_sum_square <= 29'(window_h_sum * window_h_sum);
      moment_v_sum_square <= 29'(window_v_sum * window_v_sum);
      moment_h_count <= window_h_count;
      moment_v_count <= window_v_count;
    end
  end

  // n Q - S^2 and round(65536 / n^2)
  function automatic logic [14:0] reciprocal(input logic [3:0] count);
    case (count)
      4'd2:    reciprocal = 15'd16384;
      4'd3:    reciprocal = 15'd7282;
      4'd4:    reciprocal = 15'd4096;
      4'd6:    reciprocal = 15'd1820;
      4'd9:    reciprocal = 15'd809;
      default: reciprocal = 15'd0;
    endcase
  endfunction

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_pixel <= '0;
      spread_h <= '0;
      spread_v <= '0;
      spread_h_reciprocal <= '0;
      spread_v_reciprocal <= '0;
    end else begin
      spread_pixel <= moment_pixel;
      spread_h <= moment_h_count_squares - moment_h_sum_square;
      spread_v <= moment_v_count_squares - moment_v_sum_square;
      spread_h_reciprocal <= reciprocal(moment_h_count);
      spread_v_reciprocal <= reciprocal(moment_v_count);
    end
  end

  // Times the reciprocal, split at its byte boundary
  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_pixel <= '0;
      scaled_h_low <= '0;
      scaled_h_high <= '0;
      scaled_v_low <= '0;
      scaled_v_high <= '0;
    end else begin
      scaled_pixel <= spread_pixel;
      scaled_h_low <= 37'(spread_h * spread_h_reciprocal[7:0]);
      scaled_h_high <= 36'(spread_h * spread_h_reciprocal[14:8]);
      scaled_v_low <= 37'(spread_v * spread_v_reciprocal[7:0]);
      scaled_v_high <= 36'(spread_v * spread_v_reciprocal[14:8]);
    end
  end

  assign scaled_h = 44'(scaled_h_low) + {scaled_h_high, 8'h00};
  assign scaled_v = 44'(scaled_v_low) + {scaled_v_high, 8'h00};

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_pixel <= '0;
      variance_h <= '0;
      variance_v <= '0;
    end else begin
      variance_pixel <= scaled_pixel;
      variance_h <= scaled_h[43:16];
      variance_v <= scaled_v[43:16];
    end
  end

  // Vh + Vv, with the scale and select of the pixel's bank
  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_pixel <= '0;
      total <= '0;
      total_scale <= '0;
      total_select <= 1'b0;
    end else begin
      total_pixel <= variance_pixel;
      total <= 29'(variance_h) + 29'(variance_v);
      total_scale <= bank_config[variance_pixel.tag.bank].scale;
      total_select <= bank_config[variance_pixel.tag.bank].select;
    end
  end

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_pixel <= '0;
      product_low <= '0;
      product_high <= '0;
      product_select <= 1'b0;
    end else begin
      product_pixel <= total_pixel;
      product_low <= total * total_scale[7:0];
      product_high <= total * total_scale[15:8];
      product_select <= total_select;
    end
  end

  // Kp = 255 - min(255, ((Vh + Vv) G) >> 16)
  assign product = 45'(product_low) + {product_high, 8'h00};
  assign pdv_key = (product[44:24] != '0) ? 8'd0 : ~product[23:16];

  always_ff @(posedge pdv_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_pixel <= '0;
    end else begin
      key_pixel <= product_pixel;
      if (product_select) begin
        key_pixel.tag.key <= pdv_key;
      end
    end
  end

  assign out_valid = step & key_pixel.tag.valid;
  assign out_phase = key_pixel.phase;
  assign out_key = key_pixel.tag.key;
  assign out_mask = key_pixel.tag.mask;
  assign out_last = key_pixel.tag.last;
  assign out_bank = key_pixel.tag.bank;

endmodule
