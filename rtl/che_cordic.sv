// CORDIC datapath shared by the phasor angle and the rotation phase.
// It does one micro-rotation a cycle. Vectoring turns towards y = 0 and adds
// the angles up in z, and rotation turns by z until z reaches 0, so the two
// modes differ only in which sign picks the direction.
module che_cordic (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [17:0] load_x,
  input  logic [17:0] load_y,
  input  logic [15:0] load_z,
  input  logic        iterate,
  input  logic        vectoring,
  input  logic [3:0]  step,
  output logic [17:0] x,
  output logic [17:0] y,
  output logic [15:0] z
);

  // Arctangent of 2^-i in units of 2^-16 turn
  logic [15:0] angle;

  always_comb begin
    case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      4'd14:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // Micro-rotation
  logic [17:0] x_shifted;
  logic [17:0] y_shifted;
  logic        clockwise;
  logic [17:0] x_next;
  logic [17:0] y_next;
  logic [15:0] z_next;

  assign x_shifted = $signed(x) >>> step;
  assign y_shifted = $signed(y) >>> step;
  assign clockwise = vectoring ? ~y[17] : z[15];

  always_comb begin
    if (clockwise) begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
      z_next = z + angle;
    end else begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
      z_next = z - angle;
    end
  end

  // State
  logic gated_clk;

  che_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load | iterate),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load) begin
      x <= load_x;
      y <= load_y;
      z <= load_z;
    end else begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

endmodule
