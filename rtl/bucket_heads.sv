// Sixteen bucket heads with the pop and push network of one slot

module bucket_heads (
  input  logic        clk,
  input  logic        rst_n,

  output logic        any,
  output logic [3:0]  best,
  output logic [9:0]  best_pixel,

  input  logic        pop_valid,
  input  logic [3:0]  pop_bucket,
  input  logic [10:0] pop_next,

  input  logic        first_valid,
  input  logic [3:0]  first_bucket,
  input  logic [9:0]  first_pixel,
  output logic [10:0] first_next,

  input  logic        second_valid,
  input  logic [3:0]  second_bucket,
  input  logic [9:0]  second_pixel,
  output logic [10:0] second_next
);

  // Each head is {non-empty, pixel}
  logic [15:0][10:0] head;
  logic [15:0][10:0] after_pop;
  logic [15:0][10:0] after_first;
  logic [15:0][10:0] after_second;

  // Highest non-empty bucket
  always_comb begin
    any = 1'b0;
    best = '0;
    for (int b = 0; b < 16; b++) begin
      if (head[b][10]) begin
        any = 1'b1;
        best = 4'(b);
      end
    end
  end

  assign best_pixel = head[best][9:0];

  // Pop, then the pushes in order
  always_comb begin
    after_pop = head;
    if (pop_valid) begin
      after_pop[pop_bucket] = pop_next;
    end

    first_next = after_pop[first_bucket];
    after_first = after_pop;
    if (first_valid) begin
      after_first[first_bucket] = {1'b1, first_pixel};
    end

    second_next = after_first[second_bucket];
    after_second = after_first;
    if (second_valid) begin
      after_second[second_bucket] = {1'b1, second_pixel};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= after_second;
    end
  end

endmodule
