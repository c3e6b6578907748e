// Host-side AXI4-Stream master. The output registers load whenever the port is free or the host
// takes the beat, so m_axis_tready goes straight to their enable and TVALID never waits for
// TREADY. After a core reset the beat on the port completes, and a tile left open gets one
// closing beat of masked pixels with TLAST and TUSER, however long the host holds that beat.

module host_stream (
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        core_reset_active,

  input  logic        fifo_valid,
  input  logic        fifo_nonempty,
  input  logic [65:0] fifo_data,
  output logic        fifo_pop,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  localparam logic [63:0] CLOSING_DATA = 64'h0100_0000_0100_0000;

  logic load;
  logic tile_open;
  logic tile_open_after_port;
  logic closing_due;
  logic closing_owed;

  // Tile state after the beat on the port
  assign tile_open_after_port = m_axis_tvalid ? ~m_axis_tlast : tile_open;
  assign closing_due = (core_reset_active | closing_owed) & tile_open_after_port;

  assign load = m_axis_tready | ~m_axis_tvalid;
  assign fifo_pop = load & fifo_valid & ~closing_due;

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
    end else if (m_axis_tvalid) begin
      tile_open <= ~m_axis_tlast;
    end
  end

  // The reset's copy in this domain can be released while the host still holds the beat on the
  // port, so the closing beat stays owed until it is loaded or the held beat ends the tile.
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_owed <= 1'b0;
    end else begin
      closing_owed <= closing_due & ~load;
    end
  end

  // Output registers
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= closing_due | fifo_valid;
    end
  end

  // The word loads on the synchronous nonempty flag rather than on the pop, because a core reset
  // can drop fifo_valid between clock edges and the word must not be half loaded then.
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (load && closing_due) begin
      m_axis_tdata <= CLOSING_DATA;
      m_axis_tlast <= 1'b1;
      m_axis_tuser <= 1'b1;
    end else if (load && fifo_nonempty) begin
      m_axis_tdata <= fifo_data[63:0];
      m_axis_tlast <= fifo_data[64];
      m_axis_tuser <= fifo_data[65];
    end
  end

endmodule
