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
  output logic             int_update_valid,  // update of stage 3, queued in the next cycle
  output logic [8:0]       int_update_tensor,
  output logic             int_write_valid,   // update register, queued now
  output logic [8:0]       int_write_tensor,
  output logic [63:0]      int_write_data,
  output logic             pending_valid,     // update in stage 2 or 3
  output logic [8:0]       pending_tensor,
  output logic             closing_write,     // the update being queued closes a write pass

  output logic             b_push,
  output logic [7:0]       b_push_id,
  output logic             b_push_error,
  input  logic [3:0]       b_count
);

  // A result that is not folded is kept with a zero value, so the fold is a plain XOR, and is
  // marked, so that a read pass that counts it cannot clear poison
  typedef struct packed {
    logic        b;
    logic        error;
    logic        unfolded;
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

  // A slice holds res_valid until res_ready, so the registered grant alone selects the data and
  // the late res_valid reaches only the valid bit and the clock gate.
  always_ff @(posedge result_clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (grant[slice]) begin
        result.b <= res_b[slice];
        result.error <= res_error[slice];
        result.unfolded <= !res_fold[slice];
        result.tensor <= res_tensor[slice];
        result.id <= res_noc_id[slice];
        result.value <= res_fold[slice] ? res_value[slice] : 64'd0;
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

  // UPDATE
  // The tensor entry comes from the west edge and the MAC entry from the east edge. The fold and
  // its compare with the reference are formed as the MAC entry is registered, so the two halves
  // of the update meet only in a few one-bit selects.
  logic [13:0]  lines;
  logic         in_pass;
  logic         closing;
  logic         write_mode;
  logic [63:0]  fold;                   // running fold with this result
  logic [63:0]  reference;
  logic         mismatch;               // fold differs from the reference
  logic [47:0]  version_next;
  logic [47:0]  version;
  logic         poison;

  assign lines = int_entry[15:2];
  assign write_mode = int_entry[1];
  assign in_pass = int_entry_open;
  assign closing = int_entry_last;
  assign version_next = int_entry[63:16] + 48'd1;
  assign version = (closing & write_mode) ? version_next : int_entry[63:16];
  // In an open read pass the poison bit falls when a result is counted without being folded, and
  // the close then keeps poison whatever the fold. The open writes it high, and a poison query
  // reports an open pass as poisoned.
  assign poison = write_mode ? int_entry[0]
                : closing    ? mismatch | !int_entry[0] | update.unfolded
                :              int_entry[0] & !update.unfolded;

  assign int_update_valid = stage3_valid & in_pass;
  assign int_update_tensor = update.tensor;

  // UPDATE REGISTER
  // The update is computed beside the MAC table at the east edge and the tensor table stands at
  // the west edge, so the update is registered here and queued into the table write register
  // from this register one cycle later. The write response is pushed in that same cycle, so
  // every B that waits for an update leaves one cycle later than it would without this stage,
  // and still never before its update stands in the table write register.
  logic         queued_valid;
  logic         queued_result;
  logic [8:0]   queued_tensor;
  logic [63:0]  queued_entry;
  logic [63:0]  queued_reference;
  logic [63:0]  queued_fold;
  logic [127:0] queued_mac;
  logic         queued_last;            // the update closes its pass
  logic         queued_closing;         // and the pass is a write pass
  logic         queued_b;
  logic [7:0]   queued_id;
  logic         queued_error;
  logic         queued_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_result <= 1'b0;
    end else begin
      queued_valid <= int_update_valid;
      queued_result <= stage3_valid;
    end
  end

  mee_clock_gate u_queued_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .test_en   (test_en),
    .gated_clk (queued_clk)
  );

  always_ff @(posedge queued_clk) begin
    queued_tensor <= update.tensor;
    queued_entry <= {version, lines - 14'd1, write_mode, poison};
    queued_reference <= reference;
    queued_fold <= fold;
    queued_last <= closing;
    queued_closing <= closing & write_mode;
    queued_b <= update.b;
    queued_id <= update.id;
    queued_error <= update.error | !in_pass;
  end

  assign int_write_valid = queued_valid;
  assign int_write_tensor = queued_tensor;
  assign int_write_data = queued_entry;
  assign closing_write = queued_valid & queued_closing;

  // The fold is cleared when a pass closes, so every pass starts from zero without a write at its
  // open. The close selects the MAC entry behind the update register, because its flag comes from
  // the tensor table at the west edge and would otherwise fan out to all 128 bits here.
  always_comb begin
    if (!queued_last) begin
      queued_mac = {queued_reference, queued_fold};
    end else if (queued_closing) begin
      queued_mac = {queued_fold, 64'd0};
    end else begin
      queued_mac = {queued_reference, 64'd0};
    end
  end

  // MAC TABLE
  // The MAC write takes its bank the cycle after it is queued, together with the tensor-table
  // write, so the table's queued write keeps integrity reads off both macros of that bank.
  logic              mac_write_valid;
  logic [1:0]        mac_read_on;
  logic [1:0]        mac_enable;
  logic [1:0]        mac_write;
  logic [1:0][7:0]   mac_addr;
  logic [1:0][127:0] mac_wdata;
  logic [1:0][127:0] mac_rdata;
  logic              mac_bank;
  logic              mac_forward;
  logic [127:0]      mac_entry;
  logic              mac_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_write_valid <= 1'b0;
    end else begin
      mac_write_valid <= queued_valid;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      mac_read_on[bank] = result_advance & (result.tensor[0] == 1'(bank));
      mac_write[bank] = init_busy | (mac_write_valid & (queued_tensor[0] == 1'(bank)));
      mac_enable[bank] = mac_write[bank] | mac_read_on[bank];
      mac_addr[bank] = init_busy ? init_row : (mac_write[bank] ? queued_tensor[8:1] : result.tensor[8:1]);
      mac_wdata[bank] = init_busy ? '0 : queued_mac;
    end
  end

  mee_sram_256x128 u_mac_bank0 (
    .clk    (clk),
    .test_en (test_en),
    .enable (mac_enable[0]),
    .write  (mac_write[0]),
    .addr   (mac_addr[0]),
    .wdata  (mac_wdata[0]),
    .rdata  (mac_rdata[0])
  );

  mee_sram_256x128 u_mac_bank1 (
    .clk    (clk),
    .test_en (test_en),
    .enable (mac_enable[1]),
    .write  (mac_write[1]),
    .addr   (mac_addr[1]),
    .wdata  (mac_wdata[1]),
    .rdata  (mac_rdata[1])
  );

  // FORWARDING
  // A result read two cycles after the one ahead finds that update in stage 3, and one read three
  // cycles after finds it queued. Neither has reached the macros, and in both cases the update
  // register still holds it when the data returns, because it is loaded again only at this
  // result's own stage 3. The match is registered to keep the compare off the wide data select.
  // The tensor table forwards its entry alike.
  always_ff @(posedge clk) begin
    mac_bank <= result.tensor[0];
    mac_forward <= (int_update_valid & (update.tensor == result.tensor))
                 | (queued_valid & (queued_tensor == result.tensor));
  end

  mee_clock_gate u_mac_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .test_en   (test_en),
    .gated_clk (mac_clk)
  );

  // Each source is compared on its own and the select comes last, because the bank select
  // fans out to every data bit and would otherwise stand in front of the compare. The forward
  // takes the update register's entry as it stood before any close. A result that follows a
  // closing update this closely finds its pass closed and writes nothing, because an open of the
  // tensor waits until that update has left the update register.
  logic [2:0] source_mismatch;
  logic       forwarded_close;          // checked below

  assign mac_entry = mac_forward ? {queued_reference, queued_fold} : mac_rdata[mac_bank];
  assign source_mismatch[0] = (mac_rdata[0][63:0] ^ update.value) != mac_rdata[0][127:64];
  assign source_mismatch[1] = (mac_rdata[1][63:0] ^ update.value) != mac_rdata[1][127:64];
  assign source_mismatch[2] = (queued_fold ^ update.value) != queued_reference;

  always_ff @(posedge mac_clk) begin
    reference <= mac_entry[127:64];
    fold <= mac_entry[63:0] ^ update.value;
    mismatch <= mac_forward ? source_mismatch[2] : source_mismatch[mac_bank];
    forwarded_close <= mac_forward & queued_last;
  end

  // WRITE RESPONSE
  // A result that finds its pass closed changes nothing and answers SLVERR.
  assign b_push = queued_result & queued_b;
  assign b_push_id = queued_id;
  assign b_push_error = queued_error;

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
      assert (!(stage2_valid && stage3_valid));
      assert (!(mac_write_valid && (mac_read_on[queued_tensor[0]])));
      assert (!(stage3_valid && in_pass && forwarded_close));
    end
  end

endmodule
