// Row of full adders: three addends in, sum and shifted carry out
module che_compressor #(
  parameter int WIDTH = 29
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The top carry falls outside the word, which wraps modulo 2^WIDTH
  logic [WIDTH-2:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
  assign carry    = {majority, 1'b0};

endmodule
