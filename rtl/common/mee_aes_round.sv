// One AES-128 encryption round, without MixColumns in the final round.
module mee_aes_round (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  input  logic         final_round,   // round 10
  output logic [127:0] result
);

  // Byte n of the state is bits [127-8n -: 8], and column c holds bytes 4c to 4c+3.

  logic [7:0] substituted [16];
  logic [7:0] shifted [16];
  logic [7:0] mixed [16];

  // SUBBYTES
  for (genvar n = 0; n < 16; n++) begin : g_sub_bytes
    mee_sbox u_sbox (
      .in_byte  (state[127 - 8 * n -: 8]),
      .out_byte (substituted[n])
    );
  end

  // SHIFTROWS
  for (genvar column = 0; column < 4; column++) begin : g_shift_column
    for (genvar row = 0; row < 4; row++) begin : g_shift_row
      assign shifted[row + 4 * column] = substituted[row + 4 * ((column + row) % 4)];
    end
  end

  // MIXCOLUMNS
  function automatic logic [7:0] times2(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar column = 0; column < 4; column++) begin : g_mix_column
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;

    assign a0 = shifted[4 * column];
    assign a1 = shifted[4 * column + 1];
    assign a2 = shifted[4 * column + 2];
    assign a3 = shifted[4 * column + 3];

    assign mixed[4 * column]     = times2(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    assign mixed[4 * column + 1] = times2(a1 ^ a2) ^ a0 ^ a2 ^ a3;
    assign mixed[4 * column + 2] = times2(a2 ^ a3) ^ a0 ^ a1 ^ a3;
    assign mixed[4 * column + 3] = times2(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  end

  // ADDROUNDKEY
  for (genvar n = 0; n < 16; n++) begin : g_add_key
    assign result[127 - 8 * n -: 8] = (final_round ? shifted[n] : mixed[n]) ^ round_key[127 - 8 * n -: 8];
  end

endmodule
