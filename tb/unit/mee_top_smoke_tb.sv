// Smoke test of the top level: key load, a write pass, a read pass and a poison query.

module mee_top_smoke_tb;

  localparam int LINES = 6;
  localparam logic [8:0] TENSOR = 9'd37;
  localparam logic [1:0] SLOT = 2'd1;
  localparam logic [39:0] BASE = 40'h12_3456_7000;
  localparam longint TIMEOUT_CYCLES = 20000;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic key_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic key_rst_n = 1'b0;

  // Integer half periods keep the 1:5 ratio of the clocks under any time unit
  always #1 core_clk = !core_clk;
  always #5 key_clk = !key_clk;

  // DUT PORTS
  logic           noc_awvalid = 1'b0;
  logic           noc_awready;
  logic [7:0]     noc_awid = '0;
  logic [39:0]    noc_awaddr = '0;
  logic [7:0]     noc_awlen = '0;
  logic [2:0]     noc_awsize = '0;
  logic [1:0]     noc_awburst = '0;
  logic [11:0]    noc_awuser = '0;
  logic           noc_wvalid = 1'b0;
  logic           noc_wready;
  logic [127:0]   noc_wdata = '0;
  logic [15:0]    noc_wstrb = '0;
  logic           noc_wlast = 1'b0;
  logic           noc_bvalid;
  logic           noc_bready = 1'b1;
  logic [7:0]     noc_bid;
  logic [1:0]     noc_bresp;
  logic           noc_arvalid = 1'b0;
  logic           noc_arready;
  logic [7:0]     noc_arid = '0;
  logic [39:0]    noc_araddr = '0;
  logic [7:0]     noc_arlen = '0;
  logic [2:0]     noc_arsize = '0;
  logic [1:0]     noc_arburst = '0;
  logic [10:0]    noc_aruser = '0;
  logic           noc_rvalid;
  logic           noc_rready = 1'b1;
  logic [7:0]     noc_rid;
  logic [127:0]   noc_rdata;
  logic [1:0]     noc_rresp;
  logic           noc_rlast;
  logic           mc_awvalid;
  logic           mc_awready = 1'b1;
  logic [6:0]     mc_awid;
  logic [39:0]    mc_awaddr;
  logic [7:0]     mc_awlen;
  logic [2:0]     mc_awsize;
  logic [1:0]     mc_awburst;
  logic [10:0]    mc_awuser;
  logic           mc_wvalid;
  logic           mc_wready = 1'b1;
  logic [127:0]   mc_wdata;
  logic [15:0]    mc_wstrb;
  logic           mc_wlast;
  logic           mc_bvalid = 1'b0;
  logic           mc_bready;
  logic [6:0]     mc_bid = '0;
  logic [1:0]     mc_bresp = '0;
  logic           mc_arvalid;
  logic           mc_arready = 1'b1;
  logic [6:0]     mc_arid;
  logic [39:0]    mc_araddr;
  logic [7:0]     mc_arlen;
  logic [2:0]     mc_arsize;
  logic [1:0]     mc_arburst;
  logic [10:0]    mc_aruser;
  logic           mc_rvalid = 1'b0;
  logic           mc_rready;
  logic [6:0]     mc_rid = '0;
  logic [127:0]   mc_rdata = '0;
  logic [1:0]     mc_rresp = '0;
  logic           mc_rlast = 1'b0;
  logic           key_load_valid = 1'b0;
  logic           key_load_ready;
  logic [1:0]     key_load_slot = '0;
  logic [31:0]    key_load_data = '0;
  logic           poison_req_valid = 1'b0;
  logic           poison_req_ready;
  logic [8:0]     poison_req_tensor = '0;
  logic           poison_resp_valid;
  logic           poison_resp_ready = 1'b0;
  logic           poison_resp_poison;
  logic           poison_resp_open;
  logic [151:0]   scan_out;

  mee u_dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .key_clk            (key_clk),
    .key_rst_n          (key_rst_n),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (152'd0),
    .scan_out           (scan_out),
    .noc_awvalid        (noc_awvalid),
    .noc_awready        (noc_awready),
    .noc_awid           (noc_awid),
    .noc_awaddr         (noc_awaddr),
    .noc_awlen          (noc_awlen),
    .noc_awsize         (noc_awsize),
    .noc_awburst        (noc_awburst),
    .noc_awuser         (noc_awuser),
    .noc_wvalid         (noc_wvalid),
    .noc_wready         (noc_wready),
    .noc_wdata          (noc_wdata),
    .noc_wstrb          (noc_wstrb),
    .noc_wlast          (noc_wlast),
    .noc_bvalid         (noc_bvalid),
    .noc_bready         (noc_bready),
    .noc_bid            (noc_bid),
    .noc_bresp          (noc_bresp),
    .noc_arvalid        (noc_arvalid),
    .noc_arready        (noc_arready),
    .noc_arid           (noc_arid),
    .noc_araddr         (noc_araddr),
    .noc_arlen          (noc_arlen),
    .noc_arsize         (noc_arsize),
    .noc_arburst        (noc_arburst),
    .noc_aruser         (noc_aruser),
    .noc_rvalid         (noc_rvalid),
    .noc_rready         (noc_rready),
    .noc_rid            (noc_rid),
    .noc_rdata          (noc_rdata),
    .noc_rresp          (noc_rresp),
    .noc_rlast          (noc_rlast),
    .mc_awvalid         (mc_awvalid),
    .mc_awready         (mc_awready),
    .mc_awid            (mc_awid),
    .mc_awaddr          (mc_awaddr),
    .mc_awlen           (mc_awlen),
    .mc_awsize          (mc_awsize),
    .mc_awburst         (mc_awburst),
    .mc_awuser          (mc_awuser),
    .mc_wvalid          (mc_wvalid),
    .mc_wready          (mc_wready),
    .mc_wdata           (mc_wdata),
    .mc_wstrb           (mc_wstrb),
    .mc_wlast           (mc_wlast),
    .mc_bvalid          (mc_bvalid),
    .mc_bready          (mc_bready),
    .mc_bid             (mc_bid),
    .mc_bresp           (mc_bresp),
    .mc_arvalid         (mc_arvalid),
    .mc_arready         (mc_arready),
    .mc_arid            (mc_arid),
    .mc_araddr          (mc_araddr),
    .mc_arlen           (mc_arlen),
    .mc_arsize          (mc_arsize),
    .mc_arburst         (mc_arburst),
    .mc_aruser          (mc_aruser),
    .mc_rvalid          (mc_rvalid),
    .mc_rready          (mc_rready),
    .mc_rid             (mc_rid),
    .mc_rdata           (mc_rdata),
    .mc_rresp           (mc_rresp),
    .mc_rlast           (mc_rlast),
    .key_load_valid     (key_load_valid),
    .key_load_ready     (key_load_ready),
    .key_load_slot      (key_load_slot),
    .key_load_data      (key_load_data),
    .poison_req_valid   (poison_req_valid),
    .poison_req_ready   (poison_req_ready),
    .poison_req_tensor  (poison_req_tensor),
    .poison_resp_valid  (poison_resp_valid),
    .poison_resp_ready  (poison_resp_ready),
    .poison_resp_poison (poison_resp_poison),
    .poison_resp_open   (poison_resp_open)
  );

  // BOOKKEEPING
  int errors = 0;
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $fatal(1, "timeout after %0d cycles", cycle);
    end
  end

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // Handshake outputs, responses and last flags must never be unknown once the first clock edges
  // have passed the reset synchronizers, also while the resets are held.
  always @(posedge core_clk) begin
    if (cycle > 4 && $isunknown({noc_awready, noc_wready, noc_arready, noc_bvalid, noc_rvalid, mc_awvalid, mc_wvalid,
                                 mc_arvalid, mc_bready, mc_rready, key_load_ready, poison_req_ready,
                                 poison_resp_valid})) begin
      fail("a handshake output is unknown");
    end
    if (cycle > 4 && $isunknown({noc_bresp, noc_rresp, noc_rlast, mc_wlast})) begin
      fail("a response or last flag is unknown");
    end
  end

  // CONTROLLER MODEL
  // Stores whole lines by line address and answers each AR one line at a time, late enough that
  // the keystream is ready and the beat-to-plaintext latency can be measured. Write responses are
  // held until every line of the write pass is stored, so that the line results reach the
  // integrity unit back to back.
  logic [511:0] memory [logic [33:0]];
  logic [46:0]  aw_queue [$];
  logic [6:0]   b_queue [$];
  logic [46:0]  ar_queue [$];
  logic [511:0] write_line;
  int           write_beat = 0;
  int           read_beat = 0;
  int           read_delay = 0;
  int           lines_stored = 0;
  longint       first_mc_r_cycle = -1;
  logic [127:0] ciphertext [$];
  logic [33:0]  error_line = '1;        // line whose beat error_beat is answered with SLVERR
  int           error_beat = -1;

  // Transfers count only from the reset's release, because a run may start in any state and the
  // port gating acts only once the reset synchronizer has seen a clock edge.
  always @(posedge core_clk) begin
    if (mc_awvalid && mc_awready && core_rst_n) begin
      aw_queue.push_back({mc_awid, mc_awaddr});
      if (mc_awlen != 8'd3 || mc_awsize != 3'd4 || mc_awburst != 2'd1 || mc_awuser != {SLOT, TENSOR}) begin
        fail("controller AW has the wrong shape or user field");
      end
    end

    if (mc_wvalid && mc_wready && core_rst_n) begin
      write_line[128 * write_beat +: 128] = mc_wdata;
      ciphertext.push_back(mc_wdata);
      if (mc_wstrb != 16'hffff) begin
        fail("controller W beat without full strobes");
      end
      if (mc_wlast != (write_beat == 3)) begin
        fail("controller WLAST out of place");
      end
      write_beat = (write_beat + 1) % 4;
      if (write_beat == 0) begin
        memory[aw_queue[0][39:6]] = write_line;
        b_queue.push_back(aw_queue[0][46:40]);
        void'(aw_queue.pop_front());
        lines_stored++;
      end
    end

    if (mc_bvalid && mc_bready) begin
      mc_bvalid <= 1'b0;
    end
    if ((!mc_bvalid || mc_bready) && b_queue.size() != 0 && lines_stored >= LINES) begin
      mc_bvalid <= 1'b1;
      mc_bid <= b_queue.pop_front();
      mc_bresp <= 2'd0;
    end

    if (mc_arvalid && mc_arready && core_rst_n) begin
      ar_queue.push_back({mc_arid, mc_araddr});
    end

    if (mc_rvalid && mc_rready) begin
      if (first_mc_r_cycle < 0) begin
        first_mc_r_cycle = cycle;
      end
      read_beat = read_beat + 1;
      if (read_beat == 4) begin
        read_beat = 0;
        void'(ar_queue.pop_front());
        read_delay = 0;
      end
    end
    if (ar_queue.size() != 0 && read_delay < 40) begin
      read_delay = read_delay + 1;
    end
    if (ar_queue.size() != 0 && read_delay >= 40) begin
      if (!memory.exists(ar_queue[0][39:6])) begin
        fail("controller read of a line that was never written");
      end
      mc_rvalid <= 1'b1;
      mc_rid <= ar_queue[0][46:40];
      mc_rdata <= memory[ar_queue[0][39:6]][128 * read_beat +: 128];
      mc_rresp <= (ar_queue[0][39:6] == error_line && read_beat == error_beat) ? 2'd2 : 2'd0;
      mc_rlast <= read_beat == 3;
    end else begin
      mc_rvalid <= 1'b0;
    end
  end

  // ROUND KEYS
  // Rounds 1 and 10 of the key in FIPS-197 appendix A.1, which the test loads
  localparam logic [127:0] TEST_KEY = 128'h2b7e1516_28aed2a6_abf71588_09cf4f3c;
  localparam logic [127:0] ROUND_KEY_1 = 128'ha0fafe17_88542cb1_23a33939_2a6c7605;
  localparam logic [127:0] ROUND_KEY_10 = 128'hd014f9a8_c9ee2589_e13f0cc8_b6630ca6;

  int round_keys_seen = 0;

  always @(negedge core_clk) begin
    if (u_dut.rk_valid && core_rst_n) begin
      round_keys_seen++;
      if (u_dut.rk_round == 4'd0 && u_dut.rk_data != TEST_KEY) begin
        fail($sformatf("round key 0 is %h", u_dut.rk_data));
      end
      if (u_dut.rk_round == 4'd1 && u_dut.rk_data != ROUND_KEY_1) begin
        fail($sformatf("round key 1 is %h, expected %h", u_dut.rk_data, ROUND_KEY_1));
      end
      if (u_dut.rk_round == 4'd10 && u_dut.rk_data != ROUND_KEY_10) begin
        fail($sformatf("round key 10 is %h, expected %h", u_dut.rk_data, ROUND_KEY_10));
      end
    end
  end

  // KEY EXPANSION S-BOX
  // The two-stage S-box of the key expansion is compared with the S-box of the round lanes for
  // every input, one input every two cycles.
  logic [7:0] sbox_in = '0;
  logic [7:0] sbox_lanes;
  logic [7:0] sbox_staged;
  int         sbox_checked = 0;

  mee_sbox u_sbox_lanes (
    .in_byte  (sbox_in),
    .out_byte (sbox_lanes)
  );

  mee_key_sbox u_sbox_staged (
    .clk      (core_clk),
    .in_byte  (sbox_in),
    .out_byte (sbox_staged)
  );

  initial begin
    logic [7:0] expected;
    for (int value = 0; value < 256; value++) begin
      @(negedge core_clk);
      sbox_in = 8'(value);
      @(posedge core_clk);
      expected = sbox_lanes;
      @(negedge core_clk);
      if (sbox_staged != expected) begin
        fail($sformatf("key expansion S-box of %h is %h, expected %h", value, sbox_staged, expected));
      end
      sbox_checked++;
    end
  end

  // INTEGRITY FORWARDING
  // Every queued table write is copied into a shadow of both tables. When an update reaches its
  // stage 3, the tensor entry and MAC entry that it uses must equal the shadow, which holds every
  // update ahead of it, also those that had not reached the macros when it read them. Reads of
  // one tensor two and three cycles apart are counted, because those are the cases that need
  // forwarding. Signals are sampled on the falling edge, when they are settled.
  logic [63:0]  entry_shadow [512];
  logic [127:0] mac_shadow [512];
  int           updates_checked = 0;
  int           reads_after [4];
  longint       last_read_cycle = -10;
  logic [8:0]   last_read_tensor = '0;

  initial begin
    for (int tensor = 0; tensor < 512; tensor++) begin
      entry_shadow[tensor] = 64'h1;
      mac_shadow[tensor] = '0;
    end
    for (int gap = 0; gap < 4; gap++) begin
      reads_after[gap] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (u_dut.u_integrity.stage3_valid && u_dut.int_entry_open) begin
        updates_checked++;
        if (u_dut.int_entry != entry_shadow[u_dut.u_integrity.update.tensor]) begin
          fail($sformatf("update of tensor %0d read entry %h, expected %h", u_dut.u_integrity.update.tensor,
                         u_dut.int_entry, entry_shadow[u_dut.u_integrity.update.tensor]));
        end
        if ({u_dut.u_integrity.reference, u_dut.u_integrity.fold}
            != (mac_shadow[u_dut.u_integrity.update.tensor] ^ {64'd0, u_dut.u_integrity.update.value})) begin
          fail($sformatf("update of tensor %0d read MAC entry %h, expected %h", u_dut.u_integrity.update.tensor,
                         {u_dut.u_integrity.reference, u_dut.u_integrity.fold ^ u_dut.u_integrity.update.value},
                         mac_shadow[u_dut.u_integrity.update.tensor]));
        end
      end

      if (u_dut.u_integrity.result_advance) begin
        if (u_dut.int_read_tensor == last_read_tensor && cycle - last_read_cycle < 4) begin
          reads_after[cycle - last_read_cycle]++;
        end
        last_read_cycle = cycle;
        last_read_tensor = u_dut.int_read_tensor;
      end

      if (u_dut.cfg_write_valid) begin
        entry_shadow[u_dut.cfg_write_tensor] = u_dut.cfg_write_data;
      end
      if (u_dut.int_write_valid) begin
        entry_shadow[u_dut.int_write_tensor] = u_dut.int_write_data;
        mac_shadow[u_dut.int_write_tensor] = u_dut.u_integrity.queued_mac;
      end
    end
  end

  // NOC RESPONSE MONITORS
  logic         b_seen [256];
  logic [1:0]   b_resp_of [256];
  logic [127:0] r_data_of [256][4];
  int           r_beats_of [256];
  logic [1:0]   r_resp_of [256];
  logic [1:0]   r_beat_resp_of [256][4];
  int           read_latency = -1;

  initial begin
    for (int id = 0; id < 256; id++) begin
      b_seen[id] = 1'b0;
      r_beats_of[id] = 0;
      r_resp_of[id] = 2'd0;
    end
  end

  always @(posedge core_clk) begin
    if (noc_bvalid && noc_bready && core_rst_n) begin
      b_seen[noc_bid] = 1'b1;
      b_resp_of[noc_bid] = noc_bresp;
    end
    if (noc_rvalid && noc_rready && core_rst_n) begin
      r_data_of[noc_rid][r_beats_of[noc_rid] % 4] = noc_rdata;
      r_resp_of[noc_rid] = r_resp_of[noc_rid] | noc_rresp;
      r_beat_resp_of[noc_rid][r_beats_of[noc_rid] % 4] = noc_rresp;
      if (noc_rlast != (r_beats_of[noc_rid] % 4 == 3)) begin
        fail($sformatf("RLAST out of place for ID %0d", noc_rid));
      end
      if (read_latency < 0) begin
        read_latency = int'(cycle - first_mc_r_cycle);
      end
      r_beats_of[noc_rid] = r_beats_of[noc_rid] + 1;
    end
  end

  // NOC DRIVERS
  // Inputs change on the falling edge and handshakes are seen on the rising edge. A driver leaves
  // its valid high, so that back-to-back transfers have no gap, and the caller lowers it.
  task automatic send_aw(input logic [7:0] id, input logic [39:0] addr, input logic [7:0] len, input logic [11:0] user);
    @(negedge core_clk);
    noc_awvalid = 1'b1;
    noc_awid = id;
    noc_awaddr = addr;
    noc_awlen = len;
    noc_awsize = 3'd4;
    noc_awburst = 2'd1;
    noc_awuser = user;
    do begin
      @(posedge core_clk);
    end while (!noc_awready);
  endtask

  task automatic send_w(input logic [127:0] data, input logic last);
    @(negedge core_clk);
    noc_wvalid = 1'b1;
    noc_wdata = data;
    noc_wstrb = 16'hffff;
    noc_wlast = last;
    do begin
      @(posedge core_clk);
    end while (!noc_wready);
  endtask

  task automatic send_ar(input logic [7:0] id, input logic [39:0] addr, input logic [10:0] user);
    @(negedge core_clk);
    noc_arvalid = 1'b1;
    noc_arid = id;
    noc_araddr = addr;
    noc_arlen = 8'd3;
    noc_arsize = 3'd4;
    noc_arburst = 2'd1;
    noc_aruser = user;
    do begin
      @(posedge core_clk);
    end while (!noc_arready);
  endtask

  task automatic end_aw();
    @(negedge core_clk);
    noc_awvalid = 1'b0;
  endtask

  task automatic end_w();
    @(negedge core_clk);
    noc_wvalid = 1'b0;
  endtask

  task automatic end_ar();
    @(negedge core_clk);
    noc_arvalid = 1'b0;
  endtask

  task automatic wait_b(input logic [7:0] id, input logic [1:0] expected, input string what);
    while (!b_seen[id]) begin
      @(posedge core_clk);
    end
    if (b_resp_of[id] != expected) begin
      fail($sformatf("%s: BRESP %0d, expected %0d", what, b_resp_of[id], expected));
    end
    b_seen[id] = 1'b0;
  endtask

  task automatic open_pass(input logic [7:0] id, input logic [1:0] operation, input int lines);
    logic [39:0] address;
    address = '0;
    address[21:20] = operation;
    address[19:6] = 14'(lines);
    fork
      begin
        send_aw(id, address, 8'd0, {1'b1, SLOT, TENSOR});
        end_aw();
      end
      begin
        send_w('0, 1'b1);
        end_w();
      end
    join
    wait_b(id, 2'd0, "pass open");
  endtask

  task automatic query_poison(output logic poison, output logic open);
    @(negedge core_clk);
    poison_req_valid = 1'b1;
    poison_req_tensor = TENSOR;
    do begin
      @(posedge core_clk);
    end while (!poison_req_ready);
    @(negedge core_clk);
    poison_req_valid = 1'b0;
    poison_resp_ready = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!poison_resp_valid);
    poison = poison_resp_poison;
    open = poison_resp_open;
    @(negedge core_clk);
    poison_resp_ready = 1'b0;
  endtask

  // KEY LOAD
  task automatic load_key(input logic [127:0] key, input logic [1:0] slot);
    for (int word = 0; word < 4; word++) begin
      @(negedge key_clk);
      key_load_valid = 1'b1;
      key_load_slot = slot;
      key_load_data = key[127 - 32 * word -: 32];
      do begin
        @(posedge key_clk);
      end while (!key_load_ready);
    end
    @(negedge key_clk);
    key_load_valid = 1'b0;
    // The port reopens only once the install of this key is complete
    @(posedge key_clk);
    while (!key_load_ready) begin
      @(posedge key_clk);
    end
  endtask

  // TEST
  logic [127:0] plaintext [LINES][4];
  logic         poison;
  logic         open;
  logic [1:0]   expected_resp;

  initial begin
    for (int line = 0; line < LINES; line++) begin
      for (int beat = 0; beat < 4; beat++) begin
        plaintext[line][beat] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    end

    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    key_rst_n = 1'b1;
    while (!noc_awready) begin
      @(posedge core_clk);
    end
    $display("ports open at cycle %0d", cycle);

    load_key(TEST_KEY, SLOT);
    @(posedge core_clk);
    $display("key installed at cycle %0d", cycle);

    // Write pass
    open_pass(8'd200, 2'd0, LINES);
    fork
      begin
        for (int line = 0; line < LINES; line++) begin
          send_aw(8'(line), BASE + 40'(64 * line), 8'd3, {1'b0, SLOT, TENSOR});
        end
        end_aw();
      end
      begin
        for (int line = 0; line < LINES; line++) begin
          for (int beat = 0; beat < 4; beat++) begin
            send_w(plaintext[line][beat], beat == 3);
          end
        end
        end_w();
      end
    join
    for (int line = 0; line < LINES; line++) begin
      wait_b(8'(line), 2'd0, $sformatf("write line %0d", line));
    end
    $display("write pass done at cycle %0d, %0d lines stored", cycle, lines_stored);

    for (int line = 0; line < LINES; line++) begin
      for (int beat = 0; beat < 4; beat++) begin
        if (memory[BASE[39:6] + 34'(line)][128 * beat +: 128] == plaintext[line][beat]) begin
          fail($sformatf("line %0d beat %0d reached the controller as plaintext", line, beat));
        end
      end
    end

    query_poison(poison, open);
    if (!poison || open) begin
      fail($sformatf("after the write pass: poison %0d open %0d, expected 1 and 0", poison, open));
    end

    // A plusarg flips one stored ciphertext bit, to show that the checks below catch it
    if ($test$plusargs("corrupt")) begin
      memory[BASE[39:6] + 34'd2][77] = !memory[BASE[39:6] + 34'd2][77];
    end

    // Read pass
    open_pass(8'd201, 2'd1, LINES);
    for (int line = 0; line < LINES; line++) begin
      send_ar(8'(16 + line), BASE + 40'(64 * line), {SLOT, TENSOR});
    end
    end_ar();
    for (int line = 0; line < LINES; line++) begin
      while (r_beats_of[16 + line] < 4) begin
        @(posedge core_clk);
      end
      if (r_resp_of[16 + line] != 2'd0) begin
        fail($sformatf("read line %0d: RRESP %0d", line, r_resp_of[16 + line]));
      end
      for (int beat = 0; beat < 4; beat++) begin
        if (r_data_of[16 + line][beat] != plaintext[line][beat]) begin
          fail($sformatf("read line %0d beat %0d: %h, expected %h", line, beat,
                         r_data_of[16 + line][beat], plaintext[line][beat]));
        end
      end
    end
    $display("read pass done at cycle %0d, controller beat to plaintext %0d cycles", cycle, read_latency);
    if (read_latency != 6) begin
      fail($sformatf("controller beat to plaintext took %0d cycles, expected 6", read_latency));
    end

    // The pass closes when its last result is folded, a little after the last read beat
    repeat (40) @(posedge core_clk);
    query_poison(poison, open);
    if (poison || open) begin
      fail($sformatf("after the read pass: poison %0d open %0d, expected 0 and 0", poison, open));
    end

    // Read pass with a controller error on one beat: that NoC beat is SLVERR, the other beats
    // still decrypt, and the line is counted without being folded, so the pass keeps poison.
    open_pass(8'd202, 2'd1, LINES);
    error_line = BASE[39:6] + 34'd3;
    error_beat = 2;
    for (int line = 0; line < LINES; line++) begin
      send_ar(8'(32 + line), BASE + 40'(64 * line), {SLOT, TENSOR});
    end
    end_ar();
    for (int line = 0; line < LINES; line++) begin
      while (r_beats_of[32 + line] < 4) begin
        @(posedge core_clk);
      end
      for (int beat = 0; beat < 4; beat++) begin
        expected_resp = (line == 3 && beat == error_beat) ? 2'd2 : 2'd0;
        if (r_beat_resp_of[32 + line][beat] != expected_resp) begin
          fail($sformatf("read line %0d beat %0d: RRESP %0d, expected %0d", line, beat,
                         r_beat_resp_of[32 + line][beat], expected_resp));
        end else if (expected_resp == 2'd0 && r_data_of[32 + line][beat] != plaintext[line][beat]) begin
          fail($sformatf("read line %0d beat %0d after a controller error: %h, expected %h", line, beat,
                         r_data_of[32 + line][beat], plaintext[line][beat]));
        end
      end
    end
    repeat (40) @(posedge core_clk);
    query_poison(poison, open);
    if (!poison || open) begin
      fail($sformatf("after the read pass with a controller error: poison %0d open %0d, expected 1 and 0",
                     poison, open));
    end
    $display("read pass with a controller error done at cycle %0d", cycle);

    $display("%0d S-box inputs, %0d round keys, %0d updates checked, same-tensor reads 2 and 3 cycles apart: %0d and %0d",
             sbox_checked, round_keys_seen, updates_checked, reads_after[2], reads_after[3]);
    if (sbox_checked != 256) begin
      fail($sformatf("%0d S-box inputs checked, expected 256", sbox_checked));
    end
    if (round_keys_seen != 11) begin
      fail($sformatf("%0d round keys broadcast, expected 11", round_keys_seen));
    end
    if (reads_after[2] == 0 || reads_after[3] == 0) begin
      fail("the integrity reads did not come two and three cycles apart on one tensor");
    end

    if (errors == 0) begin
      $display("PASS mee_top_smoke_tb at cycle %0d", cycle);
    end else begin
      $fatal(1, "FAIL mee_top_smoke_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
