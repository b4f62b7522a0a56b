// Tensor table: two banks by tensor bit 0, port arbitration, queued writes and the read data registers.
module mee_tensor_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  output logic        init_busy,
  output logic [7:0]  init_row,

  input  logic        cfg_write_valid,        // pass open from the request unit
  input  logic [8:0]  cfg_write_tensor,
  input  logic [63:0] cfg_write_data,
  input  logic        int_update_valid,       // integrity update of the next cycle
  input  logic [8:0]  int_update_tensor,
  input  logic        int_write_valid,        // integrity update register
  input  logic [8:0]  int_write_tensor,
  input  logic [63:0] int_write_data,

  input  logic        int_read_valid,
  input  logic [8:0]  int_read_tensor,
  output logic        int_read_grant,
  output logic [63:0] int_entry,              // registered, the cycle after the table data
  output logic        int_entry_open,         // lines remaining != 0
  output logic        int_entry_last,         // lines remaining == 1

  output logic [1:0]  lookup_free,
  input  logic [1:0]  lookup_valid,           // per bank, read when the bank is free
  input  logic [1:0][8:0] lookup_tensor,
  input  logic        capture_valid,          // a lookup read in the previous cycle went ahead
  input  logic        capture_bank,
  output logic [63:0] entry,                  // table data register
  output logic        entry_open,
  output logic        entry_version_max,

  input  logic        poison_read_valid,
  input  logic [8:0]  poison_read_tensor,
  output logic        poison_read_grant,
  output logic        poison_read_poison,     // table data, the cycle after the grant
  output logic        poison_read_open
);

  localparam logic [63:0] RESET_ENTRY = 64'h1;  // version 0, idle, read mode, poison set

  logic [1:0]        write_valid;
  logic [1:0][7:0]   write_row;
  logic [1:0][63:0]  write_data;
  logic [1:0]        int_on;
  logic [1:0]        lookup_on;
  logic [1:0]        poison_on;
  logic [1:0]        poison_first;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][63:0]  bank_wdata;
  logic [1:0][63:0]  bank_rdata;
  logic [1:0]        poison_wait;
  logic              poison_urgent;
  logic              int_read;
  logic              int_bank;
  logic              int_forward;
  logic              update_forward;
  logic              poison_bank;
  logic [63:0]       lookup_data;
  logic [63:0]       int_data;
  logic              entry_clk;
  logic              int_clk;

  // INITIALIZATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        init_busy <= 1'b0;
      end
    end
  end

  // WRITE REGISTERS
  // A queued write takes its bank in the next cycle, ahead of every read. A pass open queues two
  // cycles after its lookup and an integrity update three cycles after its read. The lookup port
  // of a bank is closed in the cycle after an integrity read of that bank, so the two writers
  // never queue into one bank in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        write_valid[bank] <= (cfg_write_valid && cfg_write_tensor[0] == 1'(bank))
                           || (int_write_valid && int_write_tensor[0] == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (cfg_write_valid && cfg_write_tensor[0] == 1'(bank)) begin
        write_row[bank] <= cfg_write_tensor[8:1];
        write_data[bank] <= cfg_write_data;
      end else if (int_write_valid && int_write_tensor[0] == 1'(bank)) begin
        write_row[bank] <= int_write_tensor[8:1];
        write_data[bank] <= int_write_data;
      end
    end
  end

  // PORT ARBITRATION
  // Order per bank: queued write, integrity read, lookup, poison query. A poison query that has
  // waited three cycles goes ahead of lookups, so a lookup stream cannot hold it off.
  assign poison_urgent = poison_read_valid & (poison_wait == 2'd3);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      int_on[bank] = int_read_valid & (int_read_tensor[0] == 1'(bank)) & !write_valid[bank] & !init_busy;
      poison_first[bank] = poison_urgent & (poison_read_tensor[0] == 1'(bank)) & !write_valid[bank] & !int_on[bank];
      lookup_free[bank] = !init_busy & !write_valid[bank] & !int_on[bank] & !poison_first[bank]
                        & !(int_read & (int_bank == 1'(bank)));
      lookup_on[bank] = lookup_valid[bank] & lookup_free[bank];
      poison_on[bank] = poison_read_valid & (poison_read_tensor[0] == 1'(bank)) & !init_busy & !write_valid[bank]
                      & !int_on[bank] & (poison_first[bank] | !lookup_on[bank]);
    end
  end

  assign int_read_grant = |int_on;
  assign poison_read_grant = |poison_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_wait <= '0;
    end else if (!poison_read_valid || poison_read_grant) begin
      poison_wait <= '0;
    end else if (poison_wait != 2'd3) begin
      poison_wait <= poison_wait + 2'd1;
    end
  end

  // MACROS
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = init_busy | write_valid[bank];
      bank_enable[bank] = bank_write[bank] | int_on[bank] | lookup_on[bank] | poison_on[bank];
      if (init_busy) begin
        bank_addr[bank] = init_row;
      end else if (write_valid[bank]) begin
        bank_addr[bank] = write_row[bank];
      end else if (int_on[bank]) begin
        bank_addr[bank] = int_read_tensor[8:1];
      end else if (lookup_on[bank]) begin
        bank_addr[bank] = lookup_tensor[bank][8:1];
      end else begin
        bank_addr[bank] = poison_read_tensor[8:1];
      end
      bank_wdata[bank] = init_busy ? RESET_ENTRY : write_data[bank];
    end
  end

  mee_sram_256x64 u_bank0 (
    .clk    (clk),
    .test_en (test_en),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  mee_sram_256x64 u_bank1 (
    .clk    (clk),
    .test_en (test_en),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  // READ TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_read <= 1'b0;
    end else begin
      int_read <= |int_on;
    end
  end

  // A pass open queued in the cycle of the integrity read is in its write register when the data
  // returns. An integrity update still in stage 3 or queued in that cycle is in the integrity
  // unit's update register then. Both are forwarded, and the matches are registered to keep the
  // compares off the data select.
  always_ff @(posedge clk) begin
    int_bank <= int_on[1];
    int_forward <= cfg_write_valid & (cfg_write_tensor == int_read_tensor);
    update_forward <= (int_update_valid & (int_update_tensor == int_read_tensor))
                    | (int_write_valid & (int_write_tensor == int_read_tensor));
    poison_bank <= poison_on[1];
  end

  // TABLE DATA REGISTER
  // A lookup takes the macro data as read and does not see a write queued after its read. The
  // write registers stay beside this register so that a bypass can compare against them.
  assign lookup_data = bank_rdata[capture_bank];

  mee_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .test_en   (test_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= lookup_data;
    entry_open <= lookup_data[15:2] != '0;
    entry_version_max <= &lookup_data[63:16];
  end

  // INTEGRITY READ DATA
  mee_clock_gate u_int_gate (
    .clk       (clk),
    .enable    (int_read),
    .test_en   (test_en),
    .gated_clk (int_clk)
  );

  always_comb begin
    if (update_forward) begin
      int_data = int_write_data;
    end else if (int_forward) begin
      int_data = write_data[int_bank];
    end else begin
      int_data = bank_rdata[int_bank];
    end
  end

  always_ff @(posedge int_clk) begin
    int_entry <= int_data;
    int_entry_open <= int_data[15:2] != '0;
    int_entry_last <= int_data[15:2] == 14'd1;
  end

  // POISON READ DATA
  assign poison_read_poison = bank_rdata[poison_bank][0];
  assign poison_read_open = bank_rdata[poison_bank][15:2] != '0;

  // CHECKS
  // A run may begin from any state, so checks start only after three cycles of reset, by which
  // the slices' own reset stages have acted as well.
  logic [1:0] reset_cycles = '0;
  logic       checks_on = 1'b0;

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

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(cfg_write_valid && int_write_valid && cfg_write_tensor[0] == int_write_tensor[0]));
    end
  end

endmodule
