// Sample register and row-position delay
module che_input (
  input  logic        clk,
  input  logic [1:0]  row_position,
  input  logic [23:0] sample_i,
  input  logic [23:0] sample_q,
  output logic [23:0] aligned_i,
  output logic [23:0] aligned_q
);

  logic [2:0][47:0] delay_line;

  always_ff @(posedge clk) begin
    delay_line[0] <= {sample_q, sample_i};
    delay_line[1] <= delay_line[0];
    delay_line[2] <= delay_line[1];
  end

  // The position mux sits in front of the last register rather than after
  // it, so the accumulators always start from a flop. With position 0 this
  // register is the sample register itself.
  always_ff @(posedge clk) begin
    case (row_position)
      2'd0:    {aligned_q, aligned_i} <= {sample_q, sample_i};
      2'd1:    {aligned_q, aligned_i} <= delay_line[0];
      2'd2:    {aligned_q, aligned_i} <= delay_line[1];
      default: {aligned_q, aligned_i} <= delay_line[2];
    endcase
  end

endmodule
