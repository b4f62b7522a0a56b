// AES S-box in two register stages for the key expansion, cut after the norm inverse.
module mee_key_sbox (
  input  logic       clk,
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte     // S-box of in_byte as it was in the previous cycle
);

  // The field and matrices are those of mee_sbox, so both give the same S-box. The key
  // expansion has two cycles a round key but a loop through the S-box, so the S-box itself
  // takes the register that splits the loop.
  localparam logic [63:0] ToComposite = 64'ha0d20ca21804e4a5;
  localparam logic [63:0] FromCompositeAffine = 64'h0e7066194fed13af;
  localparam logic [3:0]  Lambda = 4'ha;

  logic [7:0] mapped;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [3:0] high_q;
  logic [3:0] low_q;
  logic [3:0] norm_inverse_q;
  logic [7:0] inverse;

  function automatic logic [7:0] linear_map(input logic [63:0] rows, input logic [7:0] value);
    logic [7:0] mapped_value;
    for (int b = 0; b < 8; b++) begin
      mapped_value[b] = ^(rows[8 * b +: 8] & value);
    end
    return mapped_value;
  endfunction

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      product = product ^ ({3'b000, a & {4{b[i]}}} << i);
    end
    return product[3:0] ^ {product[6], product[6] ^ product[5], product[5] ^ product[4], product[4]};
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] value);
    logic [3:0] inverse_value;
    case (value)
      4'h0: inverse_value = 4'h0;
      4'h1: inverse_value = 4'h1;
      4'h2: inverse_value = 4'h9;
      4'h3: inverse_value = 4'he;
      4'h4: inverse_value = 4'hd;
      4'h5: inverse_value = 4'hb;
      4'h6: inverse_value = 4'h7;
      4'h7: inverse_value = 4'h6;
      4'h8: inverse_value = 4'hf;
      4'h9: inverse_value = 4'h2;
      4'ha: inverse_value = 4'hc;
      4'hb: inverse_value = 4'h5;
      4'hc: inverse_value = 4'ha;
      4'hd: inverse_value = 4'h4;
      4'he: inverse_value = 4'h3;
      default: inverse_value = 4'h8;
    endcase
    return inverse_value;
  endfunction

  // FIRST STAGE
  assign mapped = linear_map(ToComposite, in_byte);
  assign high = mapped[7:4];
  assign low = mapped[3:0];
  assign norm = gf16_multiply(gf16_multiply(high, high), Lambda) ^ gf16_multiply(high, low) ^ gf16_multiply(low, low);
  assign norm_inverse = gf16_inverse(norm);

  // Loaded every cycle, and used only in the cycle after its input was valid
  always_ff @(posedge clk) begin
    high_q <= high;
    low_q <= low;
    norm_inverse_q <= norm_inverse;
  end

  // SECOND STAGE
  assign inverse = {gf16_multiply(high_q, norm_inverse_q), gf16_multiply(high_q ^ low_q, norm_inverse_q)};
  assign out_byte = linear_map(FromCompositeAffine, inverse) ^ 8'h63;

endmodule
