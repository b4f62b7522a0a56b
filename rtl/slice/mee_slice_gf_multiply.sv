// Product of two GF(2^64) elements modulo x^64 + x^4 + x^3 + x + 1.
module mee_slice_gf_multiply (
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] product
);

  // CARRY-LESS PRODUCT
  // Two levels of Karatsuba build the 64x64 product from nine 16x16 products. That takes about a third
  // fewer cells than the plain form, and the few XOR levels that it adds still leave the multiplier
  // faster than a round lane.
  function automatic logic [30:0] multiply_16(input logic [15:0] x, input logic [15:0] y);
    logic [30:0] result;
    result = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result = result ^ (({15'd0, x} << bit_index) & {31{y[bit_index]}});
    end
    return result;
  endfunction

  function automatic logic [62:0] multiply_32(input logic [31:0] x, input logic [31:0] y);
    logic [30:0] low;
    logic [30:0] high;
    logic [30:0] middle;
    low = multiply_16(x[15:0], y[15:0]);
    high = multiply_16(x[31:16], y[31:16]);
    middle = multiply_16(x[15:0] ^ x[31:16], y[15:0] ^ y[31:16]) ^ low ^ high;
    return {high, 32'd0} ^ {16'd0, middle, 16'd0} ^ {32'd0, low};
  endfunction

  logic [62:0]  low;
  logic [62:0]  high;
  logic [62:0]  middle;
  logic [126:0] full;

  assign low = multiply_32(a[31:0], b[31:0]);
  assign high = multiply_32(a[63:32], b[63:32]);
  assign middle = multiply_32(a[31:0] ^ a[63:32], b[31:0] ^ b[63:32]) ^ low ^ high;
  assign full = {high, 64'd0} ^ {32'd0, middle, 32'd0} ^ {64'd0, low};

  // REDUCTION
  // x^64 = x^4 + x^3 + x + 1, applied to bits 126..64 and then once more to the three bits it carries
  // past x^63.
  logic [62:0] upper;
  logic [66:0] folded;
  logic [2:0]  carry;
  logic [6:0]  carry_folded;

  assign upper = full[126:64];
  assign folded = {4'd0, upper} ^ {3'd0, upper, 1'b0} ^ {1'd0, upper, 3'd0} ^ {upper, 4'd0};
  assign carry = folded[66:64];
  assign carry_folded = {4'd0, carry} ^ {3'd0, carry, 1'b0} ^ {1'd0, carry, 3'd0} ^ {carry, 4'd0};
  assign product = full[63:0] ^ folded[63:0] ^ {57'd0, carry_folded};

endmodule
