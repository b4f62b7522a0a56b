// AES-128 key expansion that emits one round key every two cycles.
module mee_key_expand (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         start,      // ignored while busy
  input  logic [127:0] key,
  output logic         rk_valid,
  output logic [3:0]   rk_round,
  output logic [127:0] rk_data,
  output logic         busy
);

  logic [31:0]  rotated;                // last word of the key in rk_data, rotated
  logic [31:0]  substituted;            // S-boxes of rotated in the previous cycle
  logic [7:0]   round_constant;
  logic [31:0]  temp;
  logic [31:0]  next_word0;
  logic [31:0]  next_word1;
  logic [31:0]  next_word2;
  logic [31:0]  next_word3;
  logic         launch;
  logic         advance;

  // SUBSTITUTION
  // The S-box alone takes nearly a whole cycle at the slow corner, so each round key takes two
  // cycles and the S-boxes hold a register in their middle, which splits the loop through the
  // S-boxes and the word chain. A round key is presented for one cycle (rk_valid high) while the
  // first half of its substitution is computed, and the next key is formed in the following
  // cycle. The S-boxes take their input from a copy of the rotated last word, because rk_data
  // also drives the long round-key bus to the slices.
  for (genvar n = 0; n < 4; n++) begin : g_sub_word
    mee_key_sbox u_sbox (
      .clk      (core_clk),
      .in_byte  (rotated[31 - 8 * n -: 8]),
      .out_byte (substituted[31 - 8 * n -: 8])
    );
  end

  // NEXT ROUND KEY
  // Constant for the key of round rk_round + 1
  always_comb begin
    case (rk_round)
      4'd0: round_constant = 8'h01;
      4'd1: round_constant = 8'h02;
      4'd2: round_constant = 8'h04;
      4'd3: round_constant = 8'h08;
      4'd4: round_constant = 8'h10;
      4'd5: round_constant = 8'h20;
      4'd6: round_constant = 8'h40;
      4'd7: round_constant = 8'h80;
      4'd8: round_constant = 8'h1b;
      4'd9: round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  end

  assign temp = substituted ^ {round_constant, 24'h000000};
  assign next_word0 = rk_data[127:96] ^ temp;
  assign next_word1 = rk_data[95:64] ^ next_word0;
  assign next_word2 = rk_data[63:32] ^ next_word1;
  assign next_word3 = rk_data[31:0] ^ next_word2;

  // SEQUENCE
  // busy covers the whole expansion, rk_valid only the cycle of each round key.
  assign launch = start && !busy;
  assign advance = busy && !rk_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      rk_valid <= 1'b0;
      rk_round <= 4'd0;
    end else if (launch) begin
      busy <= 1'b1;
      rk_valid <= 1'b1;
      rk_round <= 4'd0;
    end else if (rk_valid) begin
      busy <= rk_round != 4'd10;
      rk_valid <= 1'b0;
    end else if (advance) begin
      rk_valid <= 1'b1;
      rk_round <= rk_round + 4'd1;
    end
  end

  // Round keys are qualified by rk_valid, so they need no reset
  always_ff @(posedge core_clk) begin
    if (launch) begin
      rk_data <= key;
      rotated <= {key[23:0], key[31:24]};
    end else if (advance) begin
      rk_data <= {next_word0, next_word1, next_word2, next_word3};
      rotated <= {next_word3[23:0], next_word3[31:24]};
    end
  end

endmodule
