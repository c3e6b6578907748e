// Visited flag of every pixel, four to a memory word

module visited_flags (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write_enable,
  input  logic [7:0] write_word,
  input  logic [3:0] write_lanes,
  input  logic [3:0] write_value,

  input  logic [7:0] first_word,
  output logic [3:0] first_flags,
  input  logic [7:0] second_word,
  output logic [3:0] second_flags
);

  logic [255:0][3:0] flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (write_enable) begin
      for (int l = 0; l < 4; l++) begin
        if (write_lanes[l]) begin
          flags[write_word][l] <= write_value[l];
        end
      end
    end
  end

  assign first_flags = flags[first_word];
  assign second_flags = flags[second_word];

endmodule
