// Proof clock, one edge per solver step, and a flag for the first cycle
module readout_clock (
  output reg clk,
  output     first_cycle
);

  reg [1:0] step;

  initial begin
    clk = 1'b0;
    step = 2'd0;
  end

  always @($global_clock) begin
    clk <= !clk;
    if (step != 2'd2) begin
      step <= step + 2'd1;
    end
  end

  assign first_cycle = (step != 2'd2);

endmodule
