// Per-tag 64-bit store: a line's mask until its hash is done, then the line value, or a pad.
module mee_slice_mask_store (
  input  logic        clk,
  input  logic        test_en,

  // WRITES
  input  logic        block_write,       // mask or pad from the output register, never waits
  input  logic [4:0]  block_tag,
  input  logic [63:0] block_data,
  input  logic        value_write,
  input  logic [4:0]  value_tag,
  input  logic [63:0] value_data,
  output logic        value_grant,

  // READS
  input  logic        hash_read,
  input  logic [4:0]  hash_tag,
  output logic        hash_grant,
  input  logic        result_read,
  input  logic [4:0]  result_tag,
  output logic        result_grant,
  output logic [63:0] read_data
);

  // WRITE PORT
  logic [4:0]  write_tag;
  logic [63:0] write_data;

  assign value_grant = value_write && !block_write;
  assign write_tag = block_write ? block_tag : value_tag;
  assign write_data = block_write ? block_data : value_data;

  // ENTRIES
  logic [31:0][63:0] entry_data;

  for (genvar tag = 0; tag < 32; tag++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data_q;

    mee_clock_gate u_gate (
      .clk       (clk),
      .enable    ((block_write || value_write) && write_tag == tag),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
    end

    assign entry_data[tag] = data_q;
  end

  // READ PORT
  assign hash_grant = hash_read;
  assign result_grant = result_read && !hash_read;
  assign read_data = entry_data[hash_read ? hash_tag : result_tag];

endmodule
