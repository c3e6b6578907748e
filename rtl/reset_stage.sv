// Reset release register for one unit: asserts with its input, releases one clock later

module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // The register is a scan flop, so scan modes take the reset from the pin as every synchronizer does.
  // The input also gates the output, which changes nothing in silicon, where the clear holds the
  // register low. A simulation that starts with the input already low never clears the register, and
  // would leave the unit running on a random start state until the first clock edge.
  assign rst_n_out = test_mode ? rst_n_in : (released & rst_n_in);

endmodule
