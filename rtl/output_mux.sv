// Output mux from the four engines into the FIFO. We take the engines in tile order, one whole
// tile at a time, through a two-entry register slice, so unload_ready and the FIFO write depend on
// flops alone. While the host domain is in reset the slice is emptied, the tile being taken is
// accepted to its last beat and thrown away, and no further tile starts until the reset ends.

module output_mux (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              host_reset_active,

  input  logic [3:0]        unload_valid,
  output logic [3:0]        unload_ready,
  input  logic [3:0][63:0]  unload_data,
  input  logic [3:0]        unload_last,
  input  logic [3:0]        unload_error,

  output logic              fifo_write,
  input  logic              fifo_ready,
  output logic [65:0]       fifo_write_data
);

  logic [1:0]  engine;
  logic        tile_started;
  logic        dropping;
  logic        discard;
  logic        take_enable;
  logic        input_valid;
  logic        input_accept;
  logic        input_last;
  logic [65:0] input_word;
  logic        output_valid;
  logic [65:0] output_word;
  logic        spare_valid;
  logic [65:0] spare_word;
  logic        output_accept;

  // Engine select
  assign input_valid = unload_valid[engine];
  assign input_last = unload_last[engine];
  assign input_word = {unload_error[engine], input_last, unload_data[engine]};

  // A tile cut by a host reset is taken to its last beat and thrown away, even when the reset
  // ends first, so that the host stream restarts on a tile boundary.
  assign discard = host_reset_active | dropping;
  assign take_enable = discard ? tile_started : ~spare_valid;
  assign input_accept = input_valid & take_enable;

  always_comb begin
    unload_ready = '0;
    unload_ready[engine] = take_enable;
  end

  // Tile order
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= '0;
      tile_started <= 1'b0;
    end else if (input_accept) begin
      tile_started <= ~input_last;
      if (input_last) begin
        engine <= engine + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (input_accept && input_last) begin
      dropping <= 1'b0;
    end else if (host_reset_active && tile_started) begin
      dropping <= 1'b1;
    end
  end

  // Register slice
  assign output_accept = output_valid & fifo_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (discard) begin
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

  assign fifo_write = output_valid;
  assign fifo_write_data = output_word;

endmodule
