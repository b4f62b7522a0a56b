// Round-key store of four key slots in two macro banks, and the key register that feeds the lanes.
module mee_slice_round_keys (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,          // scan_en | scan_mode

  // KEY INSTALL
  input  logic         rk_valid,
  input  logic [1:0]   rk_slot,
  input  logic [3:0]   rk_round,
  input  logic [127:0] rk_data,
  output logic         keys_writing,

  // READS
  input  logic         read_a,
  input  logic         read_b,
  input  logic [1:0]   read_slot,
  input  logic [2:0]   read_index,       // round key / 2
  output logic [127:0] round_key_zero,   // bank A read data, for prewhitening
  output logic [127:0] round_key          // key register
);

  // INSTALL REGISTER
  logic         write_q;
  logic [1:0]   write_slot_q;
  logic [3:0]   write_round_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= rk_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_q <= rk_slot;
    write_round_q <= rk_round;
    write_data_q <= rk_data;
  end

  assign keys_writing = write_q;

  // BANKS
  // Bank A holds the even round keys and bank B the odd ones, at {slot, round / 2}. Each bank is three
  // 46-bit macros, and the top ten of its 138 bits are written as zero.
  logic         write_a;
  logic         write_b;
  logic [4:0]   address_a;
  logic [4:0]   address_b;
  logic [137:0] write_word;
  logic [137:0] bank_a_word;
  logic [137:0] bank_b_word;

  assign write_a = write_q && !write_round_q[0];
  assign write_b = write_q && write_round_q[0];
  assign address_a = write_a ? {write_slot_q, write_round_q[3:1]} : {read_slot, read_index};
  assign address_b = write_b ? {write_slot_q, write_round_q[3:1]} : {read_slot, read_index};
  assign write_word = {10'd0, write_data_q};

  for (genvar part = 0; part < 3; part++) begin : g_part
    mee_sram_32x46 u_bank_a (
      .clk    (clk),
      .test_en (test_en),
      .enable (write_a || read_a),
      .write  (write_a),
      .addr   (address_a),
      .wdata  (write_word[46 * part +: 46]),
      .rdata  (bank_a_word[46 * part +: 46])
    );

    mee_sram_32x46 u_bank_b (
      .clk    (clk),
      .test_en (test_en),
      .enable (write_b || read_b),
      .write  (write_b),
      .addr   (address_b),
      .wdata  (write_word[46 * part +: 46]),
      .rdata  (bank_b_word[46 * part +: 46])
    );
  end

  assign round_key_zero = bank_a_word[127:0];

  // KEY REGISTER
  // Takes the bank read in the previous cycle, which after an issue is bank B (round key 1). Between
  // waves it takes whatever the idle banks show, and no lane uses it then.
  logic from_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_b_q <= 1'b0;
    end else begin
      from_b_q <= read_b;
    end
  end

  always_ff @(posedge clk) begin
    round_key <= from_b_q ? bank_b_word[127:0] : bank_a_word[127:0];
  end

  // CHECKS
  // Checks start once the reset has acted, so that a run from a random start state is judged only
  // from then on. The start value serves simulation alone, and synthesis drops the register because
  // nothing but the checks reads it.
  logic [1:0] reset_cycles = '0;
  logic checks_on = 1'b0;

  // A single reset cycle from a random start can leave a neighbour's state unreset, so the
  // checks wait for three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 2'(reset_cycles != 2'd3);
    end else begin
      reset_cycles <= '0;
    end
    if (reset_cycles == 2'd3) begin
      checks_on <= 1'b1;
    end
  end

  install_only_when_idle: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(write_q && (read_a || read_b)));

endmodule
