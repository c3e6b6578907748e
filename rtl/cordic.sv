// Vectoring CORDIC with one iteration per stage. A first stage folds a vector with negative x
// into the right half-plane and starts its angle at half a turn, and sixteen iteration stages
// follow. The pixel's other fields ride beside it, and the clock gate opens only while a valid
// pixel is in or entering the stages.

module cordic #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  in_valid,
  input  logic signed [16:0]    in_x,
  input  logic signed [16:0]    in_y,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic                  out_valid,
  output logic [15:0]           out_phase,
  output logic [17:0]           out_magnitude,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int STAGES = 16;
  localparam int WIDTH = 19;

  // round(65536 atan(2^-i) / (2 pi))
  localparam logic [STAGES-1:0][15:0] ANGLES = {
    16'd0, 16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41,
    16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  logic                  cordic_clk;
  logic                  cordic_enable;
  logic [STAGES:0]       valid;
  logic signed [WIDTH-1:0] x [STAGES];
  logic signed [WIDTH-1:0] y [STAGES];
  logic [15:0]           z [STAGES];
  logic [SIDE_WIDTH-1:0] side [STAGES];
  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;
  logic [15:0]           start_z;
  logic [SIDE_WIDTH-1:0] start_side;

  // Clock gate
  // Open during reset, so a simulation that starts in reset clears the stages on the first clock edges
  assign cordic_enable = advance & (in_valid | (|valid[STAGES-1:0])) | !rst_n;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (cordic_enable),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-1:0], in_valid};
    end
  end

  // Half-plane fold
  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_x <= '0;
      start_y <= '0;
      start_z <= '0;
      start_side <= '0;
    end else begin
      if (in_x < 0) begin
        start_x <= -WIDTH'(in_x);
        start_y <= -WIDTH'(in_y);
        start_z <= 16'd32768;
      end else begin
        start_x <= WIDTH'(in_x);
        start_y <= WIDTH'(in_y);
        start_z <= 16'd0;
      end
      start_side <= in_side;
    end
  end

  // Iterations
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic signed [WIDTH-1:0] x_in;
    logic signed [WIDTH-1:0] y_in;
    logic [15:0]             z_in;
    logic [SIDE_WIDTH-1:0]   side_in;

    if (stage == 0) begin : gen_first
      assign x_in = start_x;
      assign y_in = start_y;
      assign z_in = start_z;
      assign side_in = start_side;
    end else begin : gen_next
      assign x_in = x[stage - 1];
      assign y_in = y[stage - 1];
      assign z_in = z[stage - 1];
      assign side_in = side[stage - 1];
    end

    always_ff @(posedge cordic_clk or negedge rst_n) begin
      if (!rst_n) begin
        x[stage] <= '0;
        y[stage] <= '0;
        z[stage] <= '0;
        side[stage] <= '0;
      end else begin
        if (y_in >= 0) begin
          x[stage] <= x_in + (y_in >>> stage);
          y[stage] <= y_in - (x_in >>> stage);
          z[stage] <= z_in + ANGLES[stage];
        end else begin
          x[stage] <= x_in - (y_in >>> stage);
          y[stage] <= y_in + (x_in >>> stage);
          z[stage] <= z_in - ANGLES[stage];
        end
        side[stage] <= side_in;
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_phase = z[STAGES-1];
  assign out_magnitude = 18'(x[STAGES-1]);
  assign out_side = side[STAGES-1];

endmodule
