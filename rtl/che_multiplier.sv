// Signed 12 x 16 multiplier, radix-4 Booth with a carry-save tree, one stage.
// The product leaves as a registered sum and carry pair, so the final add can
// be merged with whatever follows. negate turns every Booth digit around and
// gives minus the product at no extra delay.
module che_multiplier (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [11:0] multiplier,
  input  logic [15:0] multiplicand,
  input  logic        negate,
  output logic [28:0] product_sum,
  output logic [28:0] product_carry
);

  // Each row stands for its 17-bit partial product with the sign bit
  // inverted. The inversion of all six signs is paid back by the constant
  // -0x555 * 2^16, taken modulo 2^29 so that two products can be added
  // without losing the top bit.
  localparam logic [28:0] SIGN_CORRECTION = 29'h1AAB0000;

  logic [12:0]     digits;
  logic [6:0][28:0] rows;
  logic [28:0]     correction;

  assign digits = {multiplier, 1'b0};

  // Booth rows
  for (genvar j = 0; j < 6; j++) begin : g_row
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] selected;
    logic [16:0] inverted;

    assign one      = digits[2*j+1] ^ digits[2*j];
    assign two      = (digits[2*j+2] & ~digits[2*j+1] & ~digits[2*j]) | (~digits[2*j+2] & digits[2*j+1] & digits[2*j]);
    assign negative = digits[2*j+2] ^ negate;
    assign selected = ({17{one}} & {multiplicand[15], multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
    assign inverted = selected ^ {17{negative}};
    assign rows[j]  = {12'b0, ~inverted[16], inverted[15:0]} << (2 * j);
    assign correction[2*j]   = negative;
    assign correction[2*j+1] = 1'b0;
  end

  assign correction[28:12] = SIGN_CORRECTION[28:12];
  assign rows[6] = correction;

  // Carry-save tree, 7 rows to 2 in four levels
  logic [28:0] sum_a;
  logic [28:0] carry_a;
  logic [28:0] sum_b;
  logic [28:0] carry_b;
  logic [28:0] sum_c;
  logic [28:0] carry_c;
  logic [28:0] sum_d;
  logic [28:0] carry_d;
  logic [28:0] sum_e;
  logic [28:0] carry_e;

  che_compressor #(.WIDTH(29)) u_level1a (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(sum_a), .carry(carry_a));
  che_compressor #(.WIDTH(29)) u_level1b (.a(rows[3]), .b(rows[4]), .c(rows[5]), .sum(sum_b), .carry(carry_b));
  che_compressor #(.WIDTH(29)) u_level2 (.a(sum_a), .b(carry_a), .c(sum_b), .sum(sum_c), .carry(carry_c));
  che_compressor #(.WIDTH(29)) u_level3 (.a(sum_c), .b(carry_c), .c(carry_b), .sum(sum_d), .carry(carry_d));
  che_compressor #(.WIDTH(29)) u_level4 (.a(sum_d), .b(carry_d), .c(rows[6]), .sum(sum_e), .carry(carry_e));

  // Stage register
  logic gated_clk;

  che_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    product_sum   <= sum_e;
    product_carry <= carry_e;
  end

endmodule
