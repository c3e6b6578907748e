// Output FIFO between the core and host clocks, 16 words of 66 bits. The pointers cross as Gray
// codes through two-flop synchronizers, and the host side reads the word under its own pointer
// once the synchronized write pointer shows it. A reset of either domain empties the FIFO, because
// each side clears its pointer while the other domain's reset copy is asserted.

module async_fifo (
  input  logic        scan_en,

  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_clear_n,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [65:0] write_data,
  output logic        write_cleared,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear_n,
  input  logic        read_pop,
  output logic        read_valid,
  output logic        read_nonempty,
  output logic [65:0] read_data,
  output logic        read_cleared
);

  localparam int DEPTH = 16;
  localparam int ADDRESS_BITS = 4;

  logic                    write_clear_synced_n;
  logic                    write_accept;
  logic                    write_full;
  logic [ADDRESS_BITS:0]   write_binary;
  logic [ADDRESS_BITS:0]   write_binary_next;
  logic [ADDRESS_BITS:0]   write_gray;
  logic [ADDRESS_BITS:0]   read_gray_synced;
  logic                    write_gated_clk;
  logic                    storage_rst_n;
  logic [65:0]             storage [DEPTH];
  logic                    read_clear_synced_n;
  logic                    read_accept;
  logic [ADDRESS_BITS:0]   read_binary;
  logic [ADDRESS_BITS:0]   read_binary_next;
  logic [ADDRESS_BITS:0]   read_gray;
  logic [ADDRESS_BITS:0]   write_gray_synced;

  // Host reset copy, write side
  sync_bit u_write_clear_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (write_clear_n),
    .q     (write_clear_synced_n)
  );

  assign write_cleared = ~write_clear_synced_n;

  // Read pointer into the core domain
  for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : gen_read_gray_sync
    sync_bit u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // Write pointer
  assign write_full = write_gray == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_synced[ADDRESS_BITS-2:0]};
  assign write_ready = ~write_full & ~write_cleared;
  assign write_accept = write_valid & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_cleared) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage
  clock_gate u_write_clock_gate (
    .clk         (write_clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (write_gated_clk)
  );

  // The words are cleared only while both domains are in reset. A reset of one side alone then
  // never changes a word that the host side may be loading at that instant.
  assign storage_rst_n = write_rst_n | write_clear_n;

  always_ff @(posedge write_gated_clk or negedge storage_rst_n) begin
    if (!storage_rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        storage[entry] <= '0;
      end
    end else if (write_accept) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // Core reset copy, read side
  sync_bit u_read_clear_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (read_clear_n),
    .q     (read_clear_synced_n)
  );

  assign read_cleared = ~read_clear_synced_n;

  // Write pointer into the host domain
  for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : gen_write_gray_sync
    sync_bit u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  // Read pointer
  // A core reset moves the write pointer to zero at once, and its synchronizer can then show any
  // code. The unsynchronized copy therefore blocks reads until the synchronous clear holds the
  // read pointer. It is the one path here that changes between host clock edges.
  assign read_nonempty = read_gray != write_gray_synced;
  assign read_valid = read_nonempty & read_clear_n & ~read_cleared;
  assign read_accept = read_pop & read_valid;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_cleared) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
