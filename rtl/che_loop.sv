// Second-order loop on the segment phase, phase and drift in 2^-24 turn
module che_loop (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        predict,
  input  logic        measure,
  input  logic        update,
  input  logic [15:0] angle,
  input  logic        angle_valid,
  input  logic [3:0]  k1,
  input  logic [3:0]  k2,
  output logic [15:0] rho_next,
  output logic [15:0] rho
);

  logic [23:0] phi;
  logic [23:0] omega;
  logic [23:0] prediction;
  logic [23:0] error;

  // Error against the prediction
  logic [23:0] error_next;

  assign error_next = angle_valid ? {angle, 8'b0} - prediction : 24'b0;

  // Update
  logic [23:0] phi_step;
  logic [23:0] omega_step;
  logic [23:0] phi_next;
  logic [23:0] omega_next;

  assign phi_step   = $signed(error) >>> k1;
  assign omega_step = $signed(error) >>> k2;
  assign phi_next   = prediction + phi_step;
  assign omega_next = omega + omega_step;
  assign rho_next   = phi_next[23:8];
  assign rho        = phi[23:8];

  // Loop state
  logic state_clk;
  logic prediction_clk;
  logic error_clk;

  che_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (clear | update),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  che_clock_gate u_prediction_gate (
    .clk       (clk),
    .enable    (predict),
    .scan_en   (scan_en),
    .gated_clk (prediction_clk)
  );

  che_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (measure),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge state_clk) begin
    if (clear) begin
      phi   <= 24'b0;
      omega <= 24'b0;
    end else begin
      phi   <= phi_next;
      omega <= omega_next;
    end
  end

  always_ff @(posedge prediction_clk) begin
    prediction <= phi + omega;
  end

  always_ff @(posedge error_clk) begin
    error <= error_next;
  end

endmodule
