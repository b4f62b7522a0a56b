// Integrity unit: folds slice results into the MAC table and closes passes.
module mee_integrity #(
  parameter int B_CAPACITY = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             init_busy,
  input  logic [7:0]       init_row,

  input  logic [3:0]       res_valid,
  output logic [3:0]       res_ready,
  input  logic [3:0]       res_fold,
  input  logic [3:0]       res_b,
  input  logic [3:0]       res_error,
  input  logic [3:0][8:0]  res_tensor,
  input  logic [3:0][7:0]  res_noc_id,
  input  logic [3:0][63:0] res_value,

  output logic             int_read_valid,
  output logic [8:0]       int_read_tensor,
  input  logic             int_read_grant,
  input  logic [63:0]      int_entry,
  input  logic             int_entry_open,
  input  logic             int_entry_last,
  output logic             int_write_valid,
  output logic [8:0]       int_write_tensor,
  output logic [63:0]      int_write_data,
  output logic             pending_valid,     // update read but not yet queued
  output logic [8:0]       pending_tensor,
  output logic             closing_write,     // the update being queued closes a write pass

  output logic             b_push,
  output logic [7:0]       b_push_id,
  output logic             b_push_error,
  input  logic [3:0]       b_count
);

  typedef struct packed {
    logic        fold;
    logic        b;
    logic        error;
    logic [8:0]  tensor;
    logic [7:0]  id;
    logic [63:0] value;
  } result_t;

  // RESULT ARBITRATION
  // res_ready is registered, so a grant is given for one cycle and the handshake falls in that
  // cycle. A new grant waits until the previous result has left the result register, which keeps
  // table reads at least two cycles apart.
  logic [3:0] grant;
  logic [1:0] next_slice;
  logic       result_valid;
  result_t    result;
  logic       result_advance;
  logic       stage2_valid;
  logic       stage3_valid;
  result_t    update;
  logic [3:0] taken;
  logic       admit;
  logic       b_space;
  logic [3:0] eligible;
  logic [3:0] pick;
  logic [1:0] pick_slice;
  logic       pick_any;
  logic       result_clk;

  assign res_ready = grant;
  assign taken = grant & res_valid;
  assign result_advance = result_valid & int_read_grant;

  // A result that owes a write response waits for room in the response queue for every result
  // that could be ahead of it. Read results never wait for it, so a master that holds off B
  // cannot stop reads from freeing their tags.
  assign admit = (grant == '0) & (!result_valid | result_advance);
  assign b_space = 32'(b_count) + 4 <= B_CAPACITY;
  assign eligible = res_valid & (~res_b | {4{b_space}});

  always_comb begin
    pick_any = 1'b0;
    pick_slice = next_slice;
    for (int step = 3; step >= 0; step--) begin
      if (eligible[2'(next_slice + 2'(step))]) begin
        pick_any = 1'b1;
        pick_slice = 2'(next_slice + 2'(step));
      end
    end
    pick = '0;
    pick[pick_slice] = admit & pick_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      next_slice <= '0;
    end else begin
      grant <= pick;
      if (admit & pick_any) begin
        next_slice <= pick_slice + 2'd1;
      end
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (|taken) begin
      result_valid <= 1'b1;
    end else if (result_advance) begin
      result_valid <= 1'b0;
    end
  end

  mee_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (|taken),
    .test_en   (test_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (taken[slice]) begin
        result.fold <= res_fold[slice];
        result.b <= res_b[slice];
        result.error <= res_error[slice];
        result.tensor <= res_tensor[slice];
        result.id <= res_noc_id[slice];
        result.value <= res_value[slice];
      end
    end
  end

  assign int_read_valid = result_valid;
  assign int_read_tensor = result.tensor;

  // READ AND UPDATE STAGES
  // Table reads are at least two cycles apart, so stages 2 and 3 never hold two results at once
  // and share one register, loaded as the result leaves for stage 2.
  logic update_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= result_advance;
      stage3_valid <= stage2_valid;
    end
  end

  mee_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (result_advance),
    .test_en   (test_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update <= result;
  end

  assign pending_valid = stage2_valid | stage3_valid;
  assign pending_tensor = update.tensor;

  // MAC TABLE
  // One write register serves both banks, because updates are at least two cycles apart.
  logic              mac_write_valid;
  logic [8:0]        mac_write_tensor;
  logic [127:0]      mac_write_data;
  logic [1:0]        mac_read_on;
  logic [1:0]        mac_enable;
  logic [1:0]        mac_write;
  logic [1:0][7:0]   mac_addr;
  logic [1:0][127:0] mac_wdata;
  logic [1:0][127:0] mac_rdata;
  logic              mac_bank;
  logic [127:0]      mac_entry;
  logic              mac_forward;
  logic              mac_clk;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      mac_read_on[bank] = result_advance & (result.tensor[0] == 1'(bank));
      mac_write[bank] = init_busy | (mac_write_valid & (mac_write_tensor[0] == 1'(bank)));
      mac_enable[bank] = mac_write[bank] | mac_read_on[bank];
      mac_addr[bank] = init_busy ? init_row : (mac_write[bank] ? mac_write_tensor[8:1] : result.tensor[8:1]);
      mac_wdata[bank] = init_busy ? '0 : mac_write_data;
    end
  end

  mee_sram_256x128 u_mac_bank0 (
    .clk    (clk),
    .enable (mac_enable[0]),
    .write  (mac_write[0]),
    .addr   (mac_addr[0]),
    .wdata  (mac_wdata[0]),
    .rdata  (mac_rdata[0])
  );

  mee_sram_256x128 u_mac_bank1 (
    .clk    (clk),
    .enable (mac_enable[1]),
    .write  (mac_write[1]),
    .addr   (mac_addr[1]),
    .wdata  (mac_wdata[1]),
    .rdata  (mac_rdata[1])
  );

  // The update of the result ahead is queued in the cycle of this read and is still in its write
  // register when the data returns, so it is forwarded. The match is registered to keep the
  // compare off the wide data select.
  always_ff @(posedge clk) begin
    mac_bank <= result.tensor[0];
    mac_forward <= int_write_valid & (update.tensor == result.tensor);
  end

  mee_clock_gate u_mac_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .test_en   (test_en),
    .gated_clk (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    mac_entry <= mac_forward ? mac_write_data : mac_rdata[mac_bank];
  end

  // UPDATE
  logic [13:0]  lines;
  logic         in_pass;
  logic         closing;
  logic         write_mode;
  logic [63:0]  fold;
  logic [63:0]  reference;
  logic [47:0]  version;
  logic         poison;
  logic [127:0] mac_next;

  assign lines = int_entry[15:2];
  assign write_mode = int_entry[1];
  assign in_pass = int_entry_open;
  assign closing = int_entry_last;
  assign reference = mac_entry[127:64];
  assign fold = mac_entry[63:0] ^ (update.fold ? update.value : 64'd0);
  assign version = (closing & write_mode) ? int_entry[63:16] + 48'd1 : int_entry[63:16];
  assign poison = (closing & !write_mode) ? (fold != reference) : int_entry[0];

  // The fold is cleared when a pass closes, so every pass starts from zero without a write at its open.
  always_comb begin
    if (!closing) begin
      mac_next = {reference, fold};
    end else if (write_mode) begin
      mac_next = {fold, 64'd0};
    end else begin
      mac_next = {reference, 64'd0};
    end
  end

  assign int_write_valid = stage3_valid & in_pass;
  assign closing_write = int_write_valid & closing & write_mode;
  assign int_write_tensor = update.tensor;
  assign int_write_data = {version, lines - 14'd1, write_mode, poison};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_write_valid <= 1'b0;
    end else begin
      mac_write_valid <= int_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (int_write_valid) begin
      mac_write_tensor <= update.tensor;
      mac_write_data <= mac_next;
    end
  end

  // WRITE RESPONSE
  // A result that finds its pass closed changes nothing and answers SLVERR.
  assign b_push = stage3_valid & update.b;
  assign b_push_id = update.id;
  assign b_push_error = update.error | !in_pass;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stage2_valid && stage3_valid));
      assert (!(mac_write_valid && (mac_read_on[mac_write_tensor[0]])));
    end
  end

endmodule
