// A release register's output never rises at the edge where its input rises

module reset_release (
  input  logic clk,
  input  logic rst_n_in,
  output logic held_low
);

  logic rst_n_out;
  logic input_before;

  reset_stage u_stage (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (1'b0),
    .rst_n_out (rst_n_out)
  );

  always_ff @(posedge clk) begin
    input_before <= rst_n_in;
  end

  assign held_low = input_before | ~rst_n_out;

endmodule
