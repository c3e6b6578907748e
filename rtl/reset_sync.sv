// Reset synchronizer: asynchronous assertion, release after two clock edges

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_first;
  logic reset_second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_first <= 1'b0;
      reset_second <= 1'b0;
    end else begin
      reset_first <= 1'b1;
      reset_second <= reset_first;
    end
  end

  // Scan modes drive the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : reset_second;

endmodule
