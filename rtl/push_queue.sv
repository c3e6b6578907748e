// Pushes whose link and wrap-count writes are still pending

module push_queue #(
  parameter int DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      first_valid,
  input  logic [9:0]                first_pixel,
  input  logic [10:0]               first_next,
  input  logic [7:0]                first_wrap,
  input  logic                      second_valid,
  input  logic [9:0]                second_pixel,
  input  logic [10:0]               second_next,
  input  logic [7:0]                second_wrap,

  input  logic                      link_drain,
  output logic                      link_valid,
  output logic [9:0]                link_pixel,
  output logic [10:0]               link_next,

  input  logic                      wrap_drain,
  output logic                      wrap_valid,
  output logic [9:0]                wrap_pixel,
  output logic [7:0]                wrap_value,
  output logic [$clog2(DEPTH):0]    wrap_count,

  input  logic [9:0]                lookup_pixel,
  output logic                      link_hit,
  output logic [10:0]               link_hit_next,
  output logic                      wrap_hit,
  output logic [7:0]                wrap_hit_value
);

  localparam int PointerBits = $clog2(DEPTH);

  logic [DEPTH-1:0][9:0]  entry_pixel;
  logic [DEPTH-1:0][10:0] entry_next;
  logic [DEPTH-1:0][7:0]  entry_wrap;
  logic [DEPTH-1:0]       link_pending;
  logic [DEPTH-1:0]       wrap_pending;

  logic [PointerBits:0]   write_pointer;
  logic [PointerBits:0]   link_pointer;
  logic [PointerBits:0]   wrap_pointer;
  logic [PointerBits-1:0] second_slot;

  // Oldest entries
  assign link_valid = link_pointer != write_pointer;
  assign wrap_valid = wrap_pointer != write_pointer;
  assign link_pixel = entry_pixel[link_pointer[PointerBits-1:0]];
  assign link_next = entry_next[link_pointer[PointerBits-1:0]];
  assign wrap_pixel = entry_pixel[wrap_pointer[PointerBits-1:0]];
  assign wrap_value = entry_wrap[wrap_pointer[PointerBits-1:0]];
  assign wrap_count = write_pointer - wrap_pointer;

  // The second push lands behind the first only when both are present
  assign second_slot = write_pointer[PointerBits-1:0] + PointerBits'(first_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pixel <= '0;
      entry_next <= '0;
      entry_wrap <= '0;
      link_pending <= '0;
      wrap_pending <= '0;
      write_pointer <= '0;
      link_pointer <= '0;
      wrap_pointer <= '0;
    end else begin
      if (link_drain) begin
        link_pending[link_pointer[PointerBits-1:0]] <= 1'b0;
        link_pointer <= link_pointer + 1'b1;
      end
      if (wrap_drain) begin
        wrap_pending[wrap_pointer[PointerBits-1:0]] <= 1'b0;
        wrap_pointer <= wrap_pointer + 1'b1;
      end

      if (first_valid) begin
        entry_pixel[write_pointer[PointerBits-1:0]] <= first_pixel;
        entry_next[write_pointer[PointerBits-1:0]] <= first_next;
        entry_wrap[write_pointer[PointerBits-1:0]] <= first_wrap;
        link_pending[write_pointer[PointerBits-1:0]] <= 1'b1;
        wrap_pending[write_pointer[PointerBits-1:0]] <= 1'b1;
      end
      if (second_valid) begin
        entry_pixel[second_slot] <= second_pixel;
        entry_next[second_slot] <= second_next;
        entry_wrap[second_slot] <= second_wrap;
        link_pending[second_slot] <= 1'b1;
        wrap_pending[second_slot] <= 1'b1;
      end
      write_pointer <= write_pointer + first_valid + second_valid;
    end
  end

  // Bypass lookup
  always_comb begin
    link_hit = 1'b0;
    link_hit_next = '0;
    wrap_hit = 1'b0;
    wrap_hit_value = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (link_pending[e] && entry_pixel[e] == lookup_pixel) begin
        link_hit = 1'b1;
        link_hit_next = entry_next[e];
      end
      if (wrap_pending[e] && entry_pixel[e] == lookup_pixel) begin
        wrap_hit = 1'b1;
        wrap_hit_value = entry_wrap[e];
      end
    end
  end

  // A full queue is never written, because the pop stalls ahead of it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(wrap_count) + first_valid + second_valid <= DEPTH + wrap_drain);
    end
  end

endmodule
