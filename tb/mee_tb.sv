// Self-checking top-level testbench of the memory encryption engine.
`timescale 1ns/1ps

module mee_tb;
  import mee_tb_pkg::*;

  localparam int  INIT_CYCLES       = 258;   // reset synchronizer and table initialization after a core reset
  localparam int  INIT_SLACK        = 48;    // allowed past it before a waiting request must be taken
  localparam int  STALE_CYCLES      = 2;     // read lookups may miss a version commit this long after the last B
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  KEY_RESET_CYCLES  = 4;
  localparam real KEY_PERIOD_NS     = 5.0;
  localparam real FAST_KEY_PERIOD_NS = 2.0;   // above the specified key_clk, for one reset_key step
  localparam real SLOW_KEY_PERIOD_NS = 20.0;  // 50 MHz, so a core reset fits between two key_clk edges
  localparam int  RESET_CORE_WATCHDOG = 60000;
  localparam int  KEYSTREAM_BOUND   = 29;
  localparam int  READ_BEAT_BOUND   = 6;
  localparam real LINE_RATE_BOUND   = 5.0;
  localparam int  MOST_FAILURES     = 20;

  // CLOCKS

  real  period_ns     = 1.0;
  real  key_offset_ns = 1.37;                // keeps key_clk edges off the core_clk grid
  real  key_period_ns = KEY_PERIOD_NS;
  logic core_clk      = 1'b0;
  logic key_clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The reset_key run powers up at 50 MHz with its first key_clk edge at 13.87 ns, after the core
  // reset that it asserts at 0.2 ns has ended. The edges stay on the grid of the 5 ns clock, so the
  // run's later steps keep the phase to core_clk that every other run has.
  initial begin
    string run;
    if ($value$plusargs("test=%s", run) && run == "reset_key") begin
      key_period_ns = SLOW_KEY_PERIOD_NS;
      key_offset_ns = 3.87;
    end
    #(key_offset_ns);
    forever #(key_period_ns / 2.0) key_clk = ~key_clk;
  end

  int cycle     = 0;
  int key_cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge key_clk) key_cycle <= key_cycle + 1;

  // DESIGN

  logic         core_rst_n = 1'b1;
  logic         key_rst_n  = 1'b1;
  logic         scan_mode  = 1'b0;
  logic         scan_en    = 1'b0;

  logic         noc_awvalid = 1'b0;
  logic         noc_awready;
  logic [7:0]   noc_awid    = '0;
  logic [39:0]  noc_awaddr  = '0;
  logic [7:0]   noc_awlen   = '0;
  logic [2:0]   noc_awsize  = '0;
  logic [1:0]   noc_awburst = '0;
  logic [11:0]  noc_awuser  = '0;
  logic         noc_wvalid  = 1'b0;
  logic         noc_wready;
  logic [127:0] noc_wdata   = '0;
  logic [15:0]  noc_wstrb   = '0;
  logic         noc_wlast   = 1'b0;
  logic         noc_bvalid;
  logic         noc_bready  = 1'b0;
  logic [7:0]   noc_bid;
  logic [1:0]   noc_bresp;
  logic         noc_arvalid = 1'b0;
  logic         noc_arready;
  logic [7:0]   noc_arid    = '0;
  logic [39:0]  noc_araddr  = '0;
  logic [7:0]   noc_arlen   = '0;
  logic [2:0]   noc_arsize  = '0;
  logic [1:0]   noc_arburst = '0;
  logic [10:0]  noc_aruser  = '0;
  logic         noc_rvalid;
  logic         noc_rready  = 1'b0;
  logic [7:0]   noc_rid;
  logic [127:0] noc_rdata;
  logic [1:0]   noc_rresp;
  logic         noc_rlast;

  logic         mc_awvalid;
  logic         mc_awready  = 1'b0;
  logic [6:0]   mc_awid;
  logic [39:0]  mc_awaddr;
  logic [7:0]   mc_awlen;
  logic [2:0]   mc_awsize;
  logic [1:0]   mc_awburst;
  logic [10:0]  mc_awuser;
  logic         mc_wvalid;
  logic         mc_wready   = 1'b0;
  logic [127:0] mc_wdata;
  logic [15:0]  mc_wstrb;
  logic         mc_wlast;
  logic         mc_bvalid   = 1'b0;
  logic         mc_bready;
  logic [6:0]   mc_bid      = '0;
  logic [1:0]   mc_bresp    = '0;
  logic         mc_arvalid;
  logic         mc_arready  = 1'b0;
  logic [6:0]   mc_arid;
  logic [39:0]  mc_araddr;
  logic [7:0]   mc_arlen;
  logic [2:0]   mc_arsize;
  logic [1:0]   mc_arburst;
  logic [10:0]  mc_aruser;
  logic         mc_rvalid   = 1'b0;
  logic         mc_rready;
  logic [6:0]   mc_rid      = '0;
  logic [127:0] mc_rdata    = '0;
  logic [1:0]   mc_rresp    = '0;
  logic         mc_rlast    = 1'b0;

  logic         key_load_valid = 1'b0;
  logic         key_load_ready;
  logic [1:0]   key_load_slot  = '0;
  logic [31:0]  key_load_data  = '0;

  logic         poison_req_valid   = 1'b0;
  logic         poison_req_ready;
  logic [8:0]   poison_req_tensor  = '0;
  logic         poison_resp_valid;
  logic         poison_resp_ready  = 1'b0;
  logic         poison_resp_poison;
  logic         poison_resp_open;

  // Scan chains are stitched in layout, so the bench leaves their width to the design
  mee dut (
    .scan_in  ('0),
    .scan_out (),
    .*
  );

  // RUN CONTROL

  string test_name = "workload";
  int    seed      = 1;
  int    errors    = 0;
  int    watchdog  = 40000;
  bit    finishing = 0;

  Random rng_test;
  Random rng_noc;
  Random rng_mc;

  function automatic void fatal(string message);
    fail(message);
    if (!finishing) begin
      finishing = 1;
      $display("stopping: the run cannot go on");
      $error("%0d failures", errors);
      $finish;
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, message);
    if (errors >= MOST_FAILURES && !finishing) begin
      finishing = 1;
      $display("stopping after %0d failures", errors);
      $error("%0d failures", errors);
      $finish;
    end
  endfunction

  // A request that the bench cannot predict is a fault of the test, not of the design
  function automatic void bench_fault(string message);
    fail({"testbench: ", message});
  endfunction

  always @(posedge core_clk) begin
    if (cycle == watchdog && !finishing) begin
      fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog));
      finishing = 1;
      $error("watchdog");
      $finish;
    end
  end

  // KEYS KNOWN TO THE BENCH

  bit [127:0]    key_values [$];
  key_schedule_t key_schedules [$];
  bit [63:0]     key_hashes [$];

  function automatic int add_key(bit [127:0] key);
    key_values.push_back(key);
    key_schedules.push_back(aes_expand(key));
    key_hashes.push_back(hash_key(key_schedules[key_schedules.size() - 1]));
    return key_values.size() - 1;
  endfunction

  // TABLE AND SLOT MODELS

  TensorModel tensors [512];
  SlotModel   slots [4];
  Pass        passes [$];
  int         last_load_key [4];

  initial begin
    for (int tensor = 0; tensor < 512; tensor++)
      tensors[tensor] = new();
    for (int slot = 0; slot < 4; slot++) begin
      slots[slot] = new();
      last_load_key[slot] = NO_KEY;
    end
  end

  function automatic PoisonState close_state(Pass p);
    TensorModel model;
    model = tensors[p.tensor];
    foreach (model.states[i])
      if (model.states[i].pass == p && !model.states[i].open)
        return model.states[i];
    return null;
  endfunction

  function automatic PoisonState open_state(Pass p);
    TensorModel model;
    model = tensors[p.tensor];
    foreach (model.states[i])
      if (model.states[i].pass == p && model.states[i].open)
        return model.states[i];
    return null;
  endfunction

  // Every item of the pass is known, so its outcome is too
  function automatic void predict_pass(Pass p);
    TensorModel model;
    PoisonState state;
    if (p.predicted || !p.full() || p.items_known < p.count + 1)
      return;
    model = tensors[p.tensor];
    p.predicted = 1;
    if (p.write) begin
      model.reference = p.fold;
      model.version = p.version;
      p.final_poison = 1;
    end else begin
      // A read line counted but not folded keeps poison, even where the reference left the line out
      p.final_poison = p.fold != model.reference || p.read_unfolded;
    end
    state = close_state(p);
    if (state != null) begin
      state.poison = p.final_poison;
      state.poison_known = 1;
      state.earliest = p.last_data_cycle;
    end
  endfunction

  function automatic void confirm_pass(Pass p, int when);
    PoisonState state;
    p.confirmed = 1;
    p.confirmed_cycle = when;
    state = close_state(p);
    if (state != null && p.write)
      state.latest = when + STALE_CYCLES + 1;
  endfunction

  // Key candidates of a request on a slot: 1 known, 0 not loaded, -1 unknown to the bench
  function automatic int slot_lookup(Txn t);
    SlotModel model;
    bit unloaded;
    model = slots[t.slot];
    t.keys.delete();
    unloaded = 0;
    foreach (model.candidates[i]) begin
      if (model.candidates[i] == NO_KEY)
        unloaded = 1;
      else
        t.keys.push_back(model.candidates[i]);
    end
    if (model.pending != NO_KEY && !unloaded) begin
      t.keys.push_back(model.pending);
    end else if (model.pending != NO_KEY) begin
      return -1;
    end
    if (unloaded)
      return t.keys.size() == 0 ? 0 : -1;
    return 1;
  endfunction

  function automatic void record_key_use(Txn t);
    SlotModel model;
    model = slots[t.slot];
    if (t.keys.size() < 2 || last_load_key[t.slot] == NO_KEY)
      return;
    if (t.key_id == last_load_key[t.slot]) begin
      if (t.accept_cycle < model.new_first_accept)
        model.new_first_accept = t.accept_cycle;
    end else if (t.accept_cycle > model.old_last_accept) begin
      model.old_last_accept = t.accept_cycle;
    end
    if (model.old_last_accept > model.new_first_accept)
      fail($sformatf("slot %0d: a request taken in cycle %0d used the old key after one taken in cycle %0d used the new key",
                     t.slot, model.old_last_accept, model.new_first_accept));
  endfunction

  // EVALUATION OF TAKEN REQUESTS

  function automatic void take_packet(Txn t);
    TensorModel model;
    Pass        p;
    bit [1:0]   operation;
    int         count;
    int         found;
    bit [47:0]  version;
    PoisonState state;
    model = tensors[t.tensor];
    operation = t.addr[21:20];
    count = int'(t.addr[19:6]);
    t.forward = 0;
    t.resp = SLVERR;
    if (t.len != 0 || t.size != 3'd4 || t.burst != 2'd1 || operation > 1 || count == 0 || count == 16383)
      return;
    found = slot_lookup(t);
    if (found < 0 || t.keys.size() > 1) begin
      bench_fault($sformatf("%s names a slot whose key is not known", t.describe()));
      return;
    end
    if (found == 0)
      return;
    p = model.pass;
    if (p != null) begin
      if (!p.confirmed) begin
        if (p.full())
          bench_fault($sformatf("%s opens a pass on a tensor whose pass may be closing", t.describe()));
        return;
      end
      if (p.write && cycle <= p.confirmed_cycle + STALE_CYCLES)
        bench_fault($sformatf("%s falls in the stale window of the last close", t.describe()));
    end
    if (operation == 0 && model.version == VERSION_MAX)
      return;

    // Open the pass and fold its pad
    version = operation == 0 ? model.version + 1 : model.version;
    p = new(passes.size(), t.tensor, operation == 0, count, t.slot, version, cycle);
    passes.push_back(p);
    p.fold = pass_pad(key_schedules[t.keys[0]], t.tensor, version);
    p.items_known = 1;
    model.pass = p;
    state = new(1'b1, 1'b1, 1'b1, cycle, NEVER, p);
    model.states.push_back(state);
    state = new(1'b1, 1'b0, 1'b0, NEVER, NEVER, p);
    model.states.push_back(state);
    t.pass = p;
    t.resp = OKAY;
  endfunction

  function automatic void take_write(Txn t);
    TensorModel model;
    Pass        p;
    int         found;
    t.forward = 0;
    t.resp = SLVERR;
    if (t.len != 3 || t.size != 3'd4 || t.burst != 2'd1 || t.addr[5:0] != 0)
      return;
    found = slot_lookup(t);
    if (found < 0) begin
      bench_fault($sformatf("%s names a slot whose state is not known", t.describe()));
      return;
    end
    if (found == 0)
      return;
    model = tensors[t.tensor];
    p = model.pass;
    if (p == null)
      return;
    if (p.confirmed && p.write && cycle <= p.confirmed_cycle + STALE_CYCLES)
      bench_fault($sformatf("%s falls in the stale window of the last close", t.describe()));
    if (p.confirmed || !p.write)
      return;
    if (p.full()) begin
      bench_fault($sformatf("%s goes to a write pass whose lines are all taken", t.describe()));
      return;
    end

    // Line of the open write pass
    p.lines_accepted++;
    p.responses_pending++;
    t.pass = p;
    t.forward = 1;
    t.versions.push_back(p.version);
    t.bad_beat = 4;
    for (int beat = 3; beat >= 0; beat--)
      if (t.wstrb[beat] != 16'hffff)
        t.bad_beat = beat;
    t.resp = (t.bad_beat < 4 || t.controller_error) ? SLVERR : OKAY;
  endfunction

  function automatic void take_read(Txn t);
    TensorModel model;
    Pass        p;
    int         found;
    t.forward = 0;
    t.resp = SLVERR;
    if (t.len != 3 || t.size != 3'd4 || t.burst != 2'd1 || t.addr[5:0] != 0)
      return;
    found = slot_lookup(t);
    if (found < 0) begin
      bench_fault($sformatf("%s names a slot whose state is not known", t.describe()));
      return;
    end
    if (found == 0)
      return;
    model = tensors[t.tensor];
    p = model.pass;
    t.forward = 1;
    t.resp = OKAY;
    if (p == null) begin
      t.versions.push_back(model.version);
    end else if (p.write) begin
      // Read beside a write pass: the version moves at its close
      if (!p.full()) begin
        t.versions.push_back(p.version - 1);
      end else if (!p.confirmed || cycle <= p.confirmed_cycle + STALE_CYCLES) begin
        t.versions.push_back(p.version - 1);
        t.versions.push_back(p.version);
      end else begin
        t.versions.push_back(p.version);
      end
    end else begin
      t.versions.push_back(p.version);
      if (!p.confirmed) begin
        if (p.packet_response_cycle < 0 || cycle <= p.packet_response_cycle + STALE_CYCLES)
          bench_fault($sformatf("%s reads a tensor whose read pass is still opening", t.describe()));
        else if (p.full())
          bench_fault($sformatf("%s goes to a read pass whose lines are all taken", t.describe()));
        else begin
          p.lines_accepted++;
          t.pass = p;
        end
      end
    end
  endfunction

  function automatic void take_request(Txn t);
    t.accepted = 1;
    t.accept_cycle = cycle;
    if (t.config_packet)
      take_packet(t);
    else if (t.write)
      take_write(t);
    else
      take_read(t);
    if (t.forward && t.keys.size() == 1 && t.versions.size() == 1) begin
      t.key_id = t.keys[0];
      t.version = t.versions[0];
      t.resolved = 1;
    end
  endfunction

  // Pick the key and version that explain a beat: observed = reference XOR keystream
  function automatic bit resolve(Txn t, int beat, bit [127:0] observed, bit [127:0] reference);
    bit [127:0] expected;
    string      port;
    foreach (t.keys[k])
      foreach (t.versions[v])
        if ((observed ^ reference) == keystream_block(key_schedules[t.keys[k]], t.tensor, t.versions[v], t.line(), 2'(beat))) begin
          t.key_id = t.keys[k];
          t.version = t.versions[v];
          t.resolved = 1;
          record_key_use(t);
          return 1;
        end
    expected = reference ^ keystream_block(key_schedules[t.keys[0]], t.tensor, t.versions[0], t.line(), 2'(beat));
    port = "noc_rdata";
    if (t.write)
      port = "mc_wdata";
    fail($sformatf("%s beat %0d: %s %032h, expected %032h (version %0d, %0d keys and %0d versions tried)",
                   t.describe(), beat, port, observed, expected, t.versions[0], t.keys.size(), t.versions.size()));
    t.key_id = t.keys[0];
    t.version = t.versions[0];
    t.resolved = 1;
    return 0;
  endfunction

  function automatic void fold_line(Txn t);
    Pass     p;
    bit      hashable;
    int      latest;
    bit [63:0] value;
    p = t.pass;
    if (p == null || t.value_known)
      return;
    if (t.write) begin
      if (t.mc_w_beats < 4)
        return;
      hashable = t.bad_beat == 4;
    end else begin
      if (t.cipher_seen != 4'hf)
        return;
      hashable = !t.interleaved && !(t.read_error_beat inside {[0:3]});
    end
    if (hashable && !t.resolved)
      return;
    t.value_known = 1;
    if (!t.write && !hashable)
      p.read_unfolded = 1;
    if (hashable) begin
      value = line_value(key_hashes[t.key_id], line_mask(key_schedules[t.key_id], t.tensor, t.version, t.line()),
                         t.cipher, t.line(), t.version);
      p.fold ^= value;
    end
    latest = 0;
    for (int beat = 0; beat < 4; beat++)
      if (t.cipher_cycle[beat] > latest)
        latest = t.cipher_cycle[beat];
    if (latest > p.last_data_cycle)
      p.last_data_cycle = latest;
    p.items_known++;
    predict_pass(p);
  endfunction

  // NOC MASTER

  int  serial_count = 0;
  Txn  mc_expect_w [$];                  // forwarded, not yet seen on the controller port
  Txn  mc_expect_r [$];
  Txn  live [int];
  Txn  aw_queue [$];
  Txn  ar_queue [$];
  Txn  w_queue [$];
  Txn  b_expect [256][$];
  Txn  r_expect [256][$];
  int  aw_id_use [256];
  int  ar_id_use [256];
  int  aw_id_next = 0;
  int  ar_id_next = 0;
  Txn  aw_current = null;
  Txn  ar_current = null;
  Txn  w_current = null;
  int  w_beat = 0;
  bit  aw_taken = 0;
  bit  ar_taken = 0;
  bit  w_taken = 0;
  Pass ar_gate = null;                   // reads wait until this pass is confirmed closed
  int  noc_ready_percent = 100;
  int  w_valid_percent = 100;
  int  completions [$];                  // cycles at which forwarded lines completed
  bit [511:0] written [bit [33:0]];      // plaintext last written to a line

  initial begin
    for (int id = 0; id < 256; id++) begin
      aw_id_use[id] = 0;
      ar_id_use[id] = 0;
    end
  end

  function automatic Txn new_txn();
    Txn t;
    serial_count++;
    t = new(serial_count);
    return t;
  endfunction

  function automatic int free_id(bit write);
    int id;
    for (int step = 0; step < 256; step++) begin
      id = ((write ? aw_id_next : ar_id_next) + step) % 256;
      if ((write ? aw_id_use[id] : ar_id_use[id]) == 0) begin
        if (write)
          aw_id_next = (id + 1) % 256;
        else
          ar_id_next = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void retire(Txn t);
    t.done = 1;
    t.done_cycle = cycle;
    live.delete(t.serial);
    if (t.write)
      aw_id_use[t.id]--;
    else
      ar_id_use[t.id]--;
    if (t.forward && !t.config_packet)
      completions.push_back(cycle);
  endfunction

  function automatic void take_aw();
    Txn t;
    t = aw_current;
    take_request(t);
    b_expect[t.id].push_back(t);
    w_queue.push_back(t);
    if (t.forward && !t.config_packet)
      mc_expect_w.push_back(t);
  endfunction

  function automatic void take_ar();
    Txn t;
    t = ar_current;
    take_request(t);
    r_expect[t.id].push_back(t);
    if (t.forward)
      mc_expect_r.push_back(t);
  endfunction

  function automatic void take_w();
    Txn t;
    t = w_current;
    t.w_beats_sent++;
    w_beat++;
    if (w_beat > t.len) begin
      w_current = null;
      w_beat = 0;
    end
  endfunction

  function automatic void check_b();
    Txn t;
    Pass p;
    if (b_expect[noc_bid].size() == 0) begin
      fail($sformatf("noc_b with ID %02h that no write is waiting for", noc_bid));
      return;
    end
    t = b_expect[noc_bid].pop_front();
    if (t.w_beats_sent < int'(t.len) + 1)
      fail($sformatf("%s: B before its last W beat", t.describe()));
    if (noc_bresp != t.resp)
      fail($sformatf("%s: noc_bresp %0d, expected %0d", t.describe(), noc_bresp, t.resp));
    if (t.forward && !t.mc_b_seen)
      fail($sformatf("%s: B before the controller's B", t.describe()));
    retire(t);
    p = t.pass;
    if (p == null)
      return;
    if (!p.confirmed) begin
      p.responses_pending--;
      if (t.config_packet) begin
        PoisonState state;
        p.packet_response_cycle = cycle;
        state = open_state(p);
        if (state != null)
          state.latest = cycle + STALE_CYCLES + 1;
      end
      if (p.write && p.full() && p.responses_pending == 0) begin
        p.last_response_cycle = cycle;
        confirm_pass(p, cycle);
      end
    end
  endfunction

  function automatic void check_r();
    Txn t;
    int beat;
    bit [1:0] resp;
    bit [127:0] expected;
    if (r_expect[noc_rid].size() == 0) begin
      fail($sformatf("noc_r with ID %02h that no read is waiting for", noc_rid));
      return;
    end
    t = r_expect[noc_rid][0];
    beat = t.beats_seen;
    if (t.first_beat_cycle < 0)
      t.first_beat_cycle = cycle;
    resp = t.resp;
    if (t.forward && beat == t.read_error_beat)
      resp = SLVERR;
    if (noc_rresp != resp)
      fail($sformatf("%s beat %0d: noc_rresp %0d, expected %0d", t.describe(), beat, noc_rresp, resp));
    if (noc_rlast != (beat == int'(t.len)))
      fail($sformatf("%s beat %0d: noc_rlast %0d", t.describe(), beat, noc_rlast));
    if (resp == OKAY && beat < 4) begin
      if (!t.cipher_seen[beat]) begin
        fail($sformatf("%s beat %0d: plaintext before the controller's beat", t.describe(), beat));
      end else if (!t.resolved) begin
        void'(resolve(t, beat, noc_rdata, t.cipher[128 * beat +: 128]));
        fold_line(t);
      end else begin
        expected = t.cipher[128 * beat +: 128] ^ keystream_block(key_schedules[t.key_id], t.tensor, t.version, t.line(), 2'(beat));
        if (noc_rdata != expected)
          fail($sformatf("%s beat %0d: noc_rdata %032h, expected %032h", t.describe(), beat, noc_rdata, expected));
      end
      t.rdata[128 * beat +: 128] = noc_rdata;
    end
    if (beat < 4)
      t.noc_beat_cycle[beat] = cycle;
    t.beats_seen++;
    if (beat >= int'(t.len)) begin
      void'(r_expect[noc_rid].pop_front());
      retire(t);
    end
  endfunction

  // CONTROLLER MODEL

  McLine      mc_aw_queue [$];            // waiting for their W beats
  bit [127:0] mc_w_data [$];              // W beats ahead of their AW
  bit [15:0]  mc_w_strb [$];
  bit         mc_w_last [$];
  McLine      mc_b_queue [$];
  McLine      mc_r_queue [$];
  McLine      mc_plan_line [$];           // R beats chosen for the next cycles
  int         mc_plan_beat [$];
  bit         mc_id_busy [128];
  McLine      mc_b_current = null;
  McLine      mc_r_current = null;
  int         mc_r_current_beat = 0;
  bit         mc_b_taken = 0;
  bit         mc_r_taken = 0;
  bit [511:0] memory [bit [33:0]];

  int mc_latency_min   = 4;
  int mc_latency_max   = 24;
  int mc_b_latency_min = 2;
  int mc_b_latency_max = 10;
  int mc_ready_percent = 100;
  int mc_valid_percent = 100;
  bit mc_reorder       = 1;
  bit mc_interleave    = 0;
  bit mc_group_slice   = 0;
  int mc_group_size    = 3;
  int mc_interleaved   = 0;                // lines sent interleaved
  bit mc_hold          = 0;                // start no new B or R beat
  int mc_grouped       = 0;                // runs of one slice's lines sent back to back
  int mc_by_id         = 0;                // R lines by controller ID: 1 highest first, -1 lowest first
  bit mc_r_pace [$];                       // R valid only in the cycles marked 1, repeating

  initial begin
    for (int id = 0; id < 128; id++)
      mc_id_busy[id] = 0;
  end

  function automatic bit [511:0] memory_line(bit [33:0] line);
    if (memory.exists(line))
      return memory[line];
    return unwritten_line(line);
  endfunction

  function automatic Txn match_request(ref Txn expected [$], input bit [39:0] addr, input bit [10:0] user);
    Txn t;
    foreach (expected[i])
      if (expected[i].addr == addr && {expected[i].slot, expected[i].tensor} == user) begin
        t = expected[i];
        expected.delete(i);
        return t;
      end
    return null;
  endfunction

  function automatic void take_mc_aw();
    McLine m;
    Txn    t;
    if (mc_awlen != 8'd3 || mc_awsize != 3'd4 || mc_awburst != 2'd1)
      fail($sformatf("mc_aw len %0d size %0d burst %0d", mc_awlen, mc_awsize, mc_awburst));
    if (mc_id_busy[mc_awid])
      fail($sformatf("mc_awid %02h is already outstanding", mc_awid));
    t = match_request(mc_expect_w, mc_awaddr, mc_awuser);
    if (t == null)
      fail($sformatf("mc_aw to %010h user %03h that no taken write asks for", mc_awaddr, mc_awuser));
    m = new();
    m.id = mc_awid;
    m.line = mc_awaddr[39:6];
    m.user = mc_awuser;
    m.txn = t;
    m.error = 0;
    if (t != null)
      m.error = t.controller_error;
    mc_id_busy[mc_awid] = 1;
    if (t != null) begin
      t.mc_seen = 1;
      t.mc_id = mc_awid;
      t.mc_request_cycle = cycle;
    end
    mc_aw_queue.push_back(m);
  endfunction

  function automatic void check_mc_w_beat(Txn t, int beat, bit [127:0] data, bit [15:0] strobe);
    bit [127:0] expected;
    if (t == null)
      return;
    if (beat < t.bad_beat) begin
      if (strobe != 16'hffff)
        fail($sformatf("%s beat %0d: mc_wstrb %04h, expected ffff", t.describe(), beat, strobe));
      if (!t.resolved) begin
        void'(resolve(t, beat, data, t.wdata[beat]));
      end else begin
        expected = t.wdata[beat] ^ keystream_block(key_schedules[t.key_id], t.tensor, t.version, t.line(), 2'(beat));
        if (data != expected)
          fail($sformatf("%s beat %0d: mc_wdata %032h, expected %032h", t.describe(), beat, data, expected));
      end
    end else if (strobe != 16'h0000) begin
      fail($sformatf("%s beat %0d: mc_wstrb %04h, expected 0000 after a partial beat", t.describe(), beat, strobe));
    end
    t.cipher[128 * beat +: 128] = data;
    t.cipher_seen[beat] = 1;
    t.cipher_cycle[beat] = cycle;
    t.mc_w_beats++;
    if (beat == 3)
      fold_line(t);
  endfunction

  // Pair W beats with AWs in AW order
  function automatic void pair_mc_w();
    McLine      m;
    bit [511:0] stored;
    while (mc_aw_queue.size() > 0 && mc_w_data.size() > 0) begin
      m = mc_aw_queue[0];
      m.data[128 * m.beats +: 128] = mc_w_data[0];
      m.strobes[16 * m.beats +: 16] = mc_w_strb[0];
      check_mc_w_beat(m.txn, m.beats, mc_w_data[0], mc_w_strb[0]);
      if (mc_w_last[0] != (m.beats == 3))
        fail($sformatf("mc_wlast %0d on beat %0d of ID %02h", mc_w_last[0], m.beats, m.id));
      void'(mc_w_data.pop_front());
      void'(mc_w_strb.pop_front());
      void'(mc_w_last.pop_front());
      m.beats++;
      if (m.beats == 4) begin
        void'(mc_aw_queue.pop_front());
        stored = memory_line(m.line);
        for (int byte_index = 0; byte_index < 64; byte_index++)
          if (m.strobes[byte_index])
            stored[8 * byte_index +: 8] = m.data[8 * byte_index +: 8];
        memory[m.line] = stored;
        m.due = cycle + rng_mc.range(mc_b_latency_min, mc_b_latency_max);
        if (m.txn != null)
          m.due += m.txn.controller_delay;
        mc_b_queue.push_back(m);
      end
    end
  endfunction

  function automatic void take_mc_ar();
    McLine m;
    Txn    t;
    if (mc_arlen != 8'd3 || mc_arsize != 3'd4 || mc_arburst != 2'd1)
      fail($sformatf("mc_ar len %0d size %0d burst %0d", mc_arlen, mc_arsize, mc_arburst));
    if (mc_id_busy[mc_arid])
      fail($sformatf("mc_arid %02h is already outstanding", mc_arid));
    t = match_request(mc_expect_r, mc_araddr, mc_aruser);
    if (t == null)
      fail($sformatf("mc_ar to %010h user %03h that no taken read asks for", mc_araddr, mc_aruser));
    m = new();
    m.id = mc_arid;
    m.line = mc_araddr[39:6];
    m.user = mc_aruser;
    m.txn = t;
    m.data = memory_line(m.line);
    m.due = cycle + rng_mc.range(mc_latency_min, mc_latency_max);
    if (t != null)
      m.due += t.controller_delay;
    mc_id_busy[mc_arid] = 1;
    if (t != null) begin
      t.mc_seen = 1;
      t.mc_id = mc_arid;
      t.mc_request_cycle = cycle;
    end
    mc_r_queue.push_back(m);
  endfunction

  function automatic void take_mc_r();
    McLine m;
    Txn    t;
    m = mc_r_current;
    t = m.txn;
    if (t != null) begin
      t.cipher[128 * mc_r_current_beat +: 128] = m.data[128 * mc_r_current_beat +: 128];
      t.cipher_seen[mc_r_current_beat] = 1;
      t.cipher_cycle[mc_r_current_beat] = cycle;
      fold_line(t);
    end
    m.beats++;
    if (m.beats == 4)
      mc_id_busy[m.id] = 0;
  endfunction

  function automatic void take_mc_b();
    McLine m;
    m = mc_b_current;
    mc_id_busy[m.id] = 0;
    if (m.txn != null) begin
      m.txn.mc_b_seen = 1;
      m.txn.mc_b_cycle = cycle;
    end
  endfunction

  // Choose the next R beats: one due line, two interleaved, or a run of one slice's lines
  function automatic void plan_mc_r();
    int    due [$];
    int    choice;
    int    partner;
    int    count [4];
    int    slice;
    McLine first;
    McLine second;
    foreach (mc_r_queue[i])
      if (mc_r_queue[i].due <= cycle)
        due.push_back(i);
    if (due.size() == 0)
      return;
    if (mc_group_slice) begin
      for (int s = 0; s < 4; s++)
        count[s] = 0;
      foreach (due[i])
        count[mc_r_queue[due[i]].id[6:5]]++;
      slice = -1;
      for (int s = 0; s < 4; s++)
        if (count[s] >= mc_group_size && slice < 0)
          slice = s;
      if (slice < 0 && cycle - mc_r_queue[due[0]].due < 40)
        return;
      if (slice < 0)
        slice = mc_r_queue[due[0]].id[6:5];
      if (count[slice] >= mc_group_size)
        mc_grouped++;
      for (int i = due.size() - 1; i >= 0; i--)
        if (mc_r_queue[due[i]].id[6:5] != slice)
          due.delete(i);
      foreach (due[i])
        for (int beat = 0; beat < 4; beat++) begin
          mc_plan_line.push_back(mc_r_queue[due[i]]);
          mc_plan_beat.push_back(beat);
        end
      for (int i = due.size() - 1; i >= 0; i--)
        mc_r_queue.delete(due[i]);
      return;
    end
    choice = mc_reorder ? rng_mc.range(0, due.size() - 1) : 0;
    if (mc_by_id != 0) begin
      choice = 0;
      foreach (due[i])
        if (mc_by_id > 0 ? mc_r_queue[due[i]].id > mc_r_queue[due[choice]].id
                         : mc_r_queue[due[i]].id < mc_r_queue[due[choice]].id)
          choice = i;
    end
    first = mc_r_queue[due[choice]];
    partner = -1;
    if (mc_interleave)
      foreach (due[i])
        if (i != choice && partner < 0 && mc_r_queue[due[i]].id[6:5] == first.id[6:5])
          partner = i;
    if (partner >= 0) begin
      second = mc_r_queue[due[partner]];
      for (int beat = 0; beat < 4; beat++) begin
        mc_plan_line.push_back(first);
        mc_plan_beat.push_back(beat);
        mc_plan_line.push_back(second);
        mc_plan_beat.push_back(beat);
      end
      if (first.txn != null)
        first.txn.interleaved = 1;
      if (second.txn != null)
        second.txn.interleaved = 1;
      mc_interleaved += 2;
      if (due[partner] > due[choice]) begin
        mc_r_queue.delete(due[partner]);
        mc_r_queue.delete(due[choice]);
      end else begin
        mc_r_queue.delete(due[choice]);
        mc_r_queue.delete(due[partner]);
      end
      return;
    end
    for (int beat = 0; beat < 4; beat++) begin
      mc_plan_line.push_back(first);
      mc_plan_beat.push_back(beat);
    end
    mc_r_queue.delete(due[choice]);
  endfunction

  function automatic void drive_controller();
    int choice;
    int ready [$];
    mc_awready = rng_mc.chance(mc_ready_percent);
    mc_wready  = rng_mc.chance(mc_ready_percent);
    mc_arready = rng_mc.chance(mc_ready_percent);

    // Write responses
    if (mc_b_current == null || mc_b_taken) begin
      mc_b_current = null;
      mc_b_taken = 0;
      mc_bvalid = 1'b0;
      foreach (mc_b_queue[i])
        if (mc_b_queue[i].due <= cycle)
          ready.push_back(i);
      if (!mc_hold && ready.size() > 0 && rng_mc.chance(mc_valid_percent)) begin
        choice = mc_reorder ? rng_mc.range(0, ready.size() - 1) : 0;
        mc_b_current = mc_b_queue[ready[choice]];
        mc_b_queue.delete(ready[choice]);
        mc_bvalid = 1'b1;
        mc_bid = mc_b_current.id;
        mc_bresp = mc_b_current.error ? SLVERR : OKAY;
      end
    end

    // Read data
    if (mc_r_current == null || mc_r_taken) begin
      mc_r_current = null;
      mc_r_taken = 0;
      mc_rvalid = 1'b0;
      if (!mc_hold && mc_plan_line.size() == 0)
        plan_mc_r();
      if (!mc_hold && mc_plan_line.size() > 0 && rng_mc.chance(mc_valid_percent)
          && (mc_r_pace.size() == 0 || mc_r_pace[cycle % mc_r_pace.size()])) begin
        mc_r_current = mc_plan_line.pop_front();
        mc_r_current_beat = mc_plan_beat.pop_front();
        mc_rvalid = 1'b1;
        mc_rid = mc_r_current.id;
        mc_rdata = mc_r_current.data[128 * mc_r_current_beat +: 128];
        mc_rresp = OKAY;
        if (mc_r_current.txn != null)
          if (mc_r_current.txn.read_error_beat == mc_r_current_beat)
            mc_rresp = SLVERR;
        mc_rlast = mc_r_current_beat == 3;
      end
    end
  endfunction

  function automatic void reset_controller();
    mc_aw_queue.delete();
    mc_w_data.delete();
    mc_w_strb.delete();
    mc_w_last.delete();
    mc_b_queue.delete();
    mc_r_queue.delete();
    mc_plan_line.delete();
    mc_plan_beat.delete();
    mc_expect_w.delete();
    mc_expect_r.delete();
    mc_b_current = null;
    mc_r_current = null;
    mc_b_taken = 0;
    mc_r_taken = 0;
    mc_bvalid = 1'b0;
    mc_rvalid = 1'b0;
    for (int id = 0; id < 128; id++)
      mc_id_busy[id] = 0;
  endfunction

  // Stored-line hooks
  function automatic void tamper_line(bit [33:0] line, int bit_index);
    bit [511:0] stored;
    stored = memory_line(line);
    stored[bit_index] = ~stored[bit_index];
    memory[line] = stored;
  endfunction

  function automatic void swap_lines(bit [33:0] first, bit [33:0] second);
    bit [511:0] stored;
    stored = memory_line(first);
    memory[first] = memory_line(second);
    memory[second] = stored;
  endfunction

  // POISON QUERY MASTER

  class Query;
    bit [8:0] tensor;
    int       request_cycle;
    bit       done;
    bit       poison;
    bit       open;
    bit       dropped;

    function new(bit [8:0] tensor);
      this.tensor = tensor;
      this.request_cycle = -1;
      this.done = 0;
      this.dropped = 0;
    endfunction
  endclass

  Query query_queue [$];
  Query query_waiting [$];
  Query query_current = null;
  bit   query_taken = 0;
  int   query_ready_percent = 100;

  function automatic void take_query();
    query_current.request_cycle = cycle;
    query_waiting.push_back(query_current);
  endfunction

  function automatic void check_query_response();
    Query          q;
    TensorModel    model;
    Pass           p;
    PoisonResponse response;
    if (query_waiting.size() == 0) begin
      fail("poison response with no query waiting");
      return;
    end
    q = query_waiting.pop_front();
    q.poison = poison_resp_poison;
    q.open = poison_resp_open;
    q.done = 1;
    model = tensors[q.tensor];
    response = new(q.request_cycle, cycle, q.poison, q.open);
    model.responses.push_back(response);
    p = model.pass;
    if (p == null || q.open)
      return;
    if (!p.write && !p.confirmed && p.full() && p.packet_response_cycle >= 0
        && q.request_cycle > p.packet_response_cycle + STALE_CYCLES)
      confirm_pass(p, cycle);
  endfunction

  // Every response matches a state of its tensor that could stand between request and response,
  // and no response goes back to an earlier state
  function automatic void check_poison_history(int tensor);
    TensorModel    model;
    PoisonResponse response;
    PoisonState    state;
    int            index;
    int            least;
    int            found;
    model = tensors[tensor];
    index = 0;
    foreach (model.responses[r]) begin
      response = model.responses[r];
      least = index;
      foreach (model.states[s])
        if (model.states[s].latest <= response.request_cycle && s > least)
          least = s;
      found = -1;
      for (int s = least; s < model.states.size() && found < 0; s++) begin
        state = model.states[s];
        if (state.earliest <= response.response_cycle && state.open == response.open
            && (!state.poison_known || state.poison == response.poison))
          found = s;
      end
      if (found < 0) begin
        fail($sformatf("tensor %0d: poison response (poison %0d, open %0d) to the query of cycle %0d fits no state of the table",
                       tensor, response.poison, response.open, response.request_cycle));
        return;
      end
      if (!model.states[found].poison_known && !response.open && model.states[found].pass != null)
        fail($sformatf("tensor %0d: pass closed (cycle %0d) before the bench had seen all its lines", tensor, response.response_cycle));
      index = found;
    end
  endfunction

  // KEY LOADER

  KeyJob key_queue [$];
  KeyJob key_current = null;
  bit    key_install_seen = 0;            // a key handshake ran after the last core reset ended
  int    key_end_cycle = -1;              // core cycle at which key_load_ready last rose after a load
  int    key_stage = 0;                   // 0 idle, 1 words, 2 ready must fall, 3 wait for ready
  bit    key_checks = 0;

  always @(negedge key_clk) begin
    if (key_current == null && key_queue.size() > 0) begin
      key_current = key_queue.pop_front();
      key_stage = 1;
    end
    if (key_current != null && key_stage == 1) begin
      key_load_valid <= 1'b1;
      key_load_data  <= key_current.key[127 - 32 * key_current.words -: 32];
      key_load_slot  <= key_current.words == 3 ? key_current.slot : key_current.early_slot;
    end else begin
      key_load_valid <= 1'b0;
    end
  end

  always @(posedge key_clk) begin
    if (key_checks && $isunknown(key_load_ready))
      fail("key_load_ready is unknown");
    if (!key_rst_n) begin
      if (key_load_valid && key_load_ready)
        fail("key_load handshake while key_rst_n is asserted");
    end else if (key_current != null) begin
      if (key_stage >= 2 && core_rst_n)
        key_install_seen = 1;
      case (key_stage)
        1: if (key_load_valid && key_load_ready) begin
             if (key_current.words == 0)
               key_current.first_word_cycle = key_cycle;
             key_current.word_core_cycle[key_current.words] = cycle;
             key_current.words++;
             if (key_current.words == 4) begin
               slots[key_current.slot].pending = key_current.key_id;
               slots[key_current.slot].old_last_accept = -1;
               slots[key_current.slot].new_first_accept = NEVER;
               last_load_key[key_current.slot] = key_current.key_id;
               key_stage = 2;
             end
           end
        2: begin
             if (key_load_ready)
               fail("key_load_ready high in the cycle after the fourth word");
             key_stage = 3;
           end
        3: if (key_load_ready) begin
             if (key_current.straddled)
               slots[key_current.slot].add(key_current.key_id);
             else
               slots[key_current.slot].set(key_current.key_id);
             slots[key_current.slot].pending = NO_KEY;
             key_current.end_cycle = key_cycle;
             key_current.end_core_cycle = cycle;
             key_end_cycle = cycle;
             key_current.done = 1;
             key_current = null;
             key_stage = 0;
           end
        default: ;
      endcase
    end
  end

  // RESETS

  bit core_reset_seen = 0;
  bit key_reset_seen  = 0;
  int quiet_until     = NEVER;              // no core port may take a transfer before this cycle
  int core_release_cycle = -1;
  int key_release_cycle = -1;
  bit models_on = 0;                        // the bench drives and checks the core ports

  Txn lost [$];

  function automatic void drop_txn(Txn t);
    if (t.done || t.dropped)
      return;
    t.dropped = 1;
    live.delete(t.serial);
    if (t.write)
      aw_id_use[t.id]--;
    else
      ar_id_use[t.id]--;
  endfunction

  always @(negedge core_rst_n) begin
    PoisonState initial_state;
    if (core_reset_seen) begin
      for (int tensor = 0; tensor < 512; tensor++)
        check_poison_history(tensor);
    end
    core_reset_seen = 1;
    models_on = 1;
    quiet_until = NEVER;

    // Everything that the design held is lost
    lost.delete();
    foreach (live[serial])
      if (live[serial].accepted)
        lost.push_back(live[serial]);
    foreach (lost[i])
      drop_txn(lost[i]);
    for (int id = 0; id < 256; id++) begin
      b_expect[id].delete();
      r_expect[id].delete();
    end
    w_queue.delete();
    if (w_current != null) begin
      w_current = null;
      w_beat = 0;
      noc_wvalid = 1'b0;
    end
    foreach (query_waiting[i])
      query_waiting[i].dropped = 1;
    query_waiting.delete();
    reset_controller();

    // Table and slots as the initialization leaves them
    for (int tensor = 0; tensor < 512; tensor++) begin
      tensors[tensor].version = '0;
      tensors[tensor].reference = '0;
      tensors[tensor].pass = null;
      tensors[tensor].states.delete();
      tensors[tensor].responses.delete();
      initial_state = new(1'b1, 1'b0, 1'b1, 0, 0, null);
      tensors[tensor].states.push_back(initial_state);
    end
    for (int slot = 0; slot < 4; slot++) begin
      slots[slot].set(NO_KEY);
      if (slots[slot].pending != NO_KEY) begin
        slots[slot].add(slots[slot].pending);
        if (key_current != null)
          key_current.straddled = 1;
      end
    end
  end

  always @(posedge core_rst_n) begin
    if (core_reset_seen) begin
      core_release_cycle = cycle;
      quiet_until = cycle + INIT_CYCLES;
      key_install_seen = key_current != null && key_stage >= 2;
    end
  end

  always @(negedge key_rst_n) begin
    key_reset_seen = 1;
    if (key_current != null) begin
      if (key_current.words == 4) begin
        slots[key_current.slot].add(key_current.key_id);
        slots[key_current.slot].pending = NO_KEY;
      end
      key_current.aborted = 1;
      key_current = null;
      key_stage = 0;
    end
  end

  always @(posedge key_rst_n) begin
    if (key_reset_seen)
      key_release_cycle = key_cycle;
  end

  always @(posedge key_clk)
    if (key_reset_seen)
      key_checks <= 1;

  // MONITORS

  bit core_checks = 0;

  always @(posedge core_clk) begin
    if (models_on)
      core_checks <= 1;
  end

  function automatic void check_known();
    if ($isunknown({noc_awready, noc_wready, noc_arready, noc_bvalid, noc_rvalid, mc_awvalid, mc_wvalid, mc_bready,
                    mc_arvalid, mc_rready, poison_req_ready, poison_resp_valid}))
      fail("a valid or ready output is unknown");
    if (noc_bvalid === 1'b1 && $isunknown({noc_bid, noc_bresp}))
      fail("noc_bid or noc_bresp unknown while noc_bvalid");
    if (noc_rvalid === 1'b1 && $isunknown({noc_rid, noc_rresp, noc_rlast, noc_rdata}))
      fail("noc_r payload unknown while noc_rvalid");
    if (mc_awvalid === 1'b1 && $isunknown({mc_awid, mc_awaddr, mc_awlen, mc_awsize, mc_awburst, mc_awuser}))
      fail("mc_aw payload unknown while mc_awvalid");
    if (mc_wvalid === 1'b1 && ($isunknown({mc_wstrb, mc_wlast}) || (mc_wstrb != 16'h0 && $isunknown(mc_wdata))))
      fail("mc_w payload unknown while mc_wvalid");
    if (mc_arvalid === 1'b1 && $isunknown({mc_arid, mc_araddr, mc_arlen, mc_arsize, mc_arburst, mc_aruser}))
      fail("mc_ar payload unknown while mc_arvalid");
    if (poison_resp_valid === 1'b1 && $isunknown({poison_resp_poison, poison_resp_open}))
      fail("poison response unknown while poison_resp_valid");
  endfunction

  always @(posedge core_clk) begin
    bit quiet;
    if (core_checks && !finishing) begin
      check_known();
      quiet = !core_rst_n || cycle < quiet_until;

      // A core reset abandons every transaction, so no valid output may rise until the ports open again
      if (quiet && (noc_bvalid || noc_rvalid || mc_awvalid || mc_wvalid || mc_arvalid || poison_resp_valid))
        fail($sformatf("a valid output is high %s (noc_b %0d noc_r %0d mc_aw %0d mc_w %0d mc_ar %0d poison_resp %0d)",
                       !core_rst_n ? "while core_rst_n is asserted" : "during the table initialization",
                       noc_bvalid, noc_rvalid, mc_awvalid, mc_wvalid, mc_arvalid, poison_resp_valid));
      if (!core_rst_n && (noc_awready || noc_wready || noc_arready || mc_bready || mc_rready || poison_req_ready))
        fail("a ready output is high while core_rst_n is asserted");

      if (quiet && ((noc_awvalid && noc_awready) || (noc_wvalid && noc_wready) || (noc_arvalid && noc_arready)
                    || (noc_bvalid && noc_bready) || (noc_rvalid && noc_rready)
                    || (mc_awvalid && mc_awready) || (mc_wvalid && mc_wready) || (mc_arvalid && mc_arready)
                    || (mc_bvalid && mc_bready) || (mc_rvalid && mc_rready)
                    || (poison_req_valid && poison_req_ready) || (poison_resp_valid && poison_resp_ready)))
        fail($sformatf("a core port took a transfer %s", !core_rst_n ? "while core_rst_n is asserted"
                       : $sformatf("%0d cycles after core_rst_n ended, during the table initialization", cycle - core_release_cycle)));
      else if (!quiet) begin
        // Controller side first: a NoC beat may depend on a controller beat of an earlier cycle only
        if (mc_awvalid && mc_awready)
          take_mc_aw();
        if (mc_wvalid && mc_wready) begin
          mc_w_data.push_back(mc_wdata);
          mc_w_strb.push_back(mc_wstrb);
          mc_w_last.push_back(mc_wlast);
        end
        pair_mc_w();
        if (mc_arvalid && mc_arready)
          take_mc_ar();
        if (mc_rvalid && mc_rready) begin
          take_mc_r();
          mc_r_taken = 1;
        end
        if (mc_bvalid && mc_bready) begin
          take_mc_b();
          mc_b_taken = 1;
        end

        if (noc_awvalid && noc_awready) begin
          take_aw();
          aw_taken = 1;
        end
        if (noc_wvalid && noc_wready) begin
          take_w();
          w_taken = 1;
        end
        if (noc_arvalid && noc_arready) begin
          take_ar();
          ar_taken = 1;
        end
        if (noc_bvalid && noc_bready)
          check_b();
        if (noc_rvalid && noc_rready)
          check_r();

        if (poison_req_valid && poison_req_ready) begin
          take_query();
          query_taken = 1;
        end
        if (poison_resp_valid && poison_resp_ready)
          check_query_response();
      end
    end
  end

  // DRIVERS

  function automatic void present_aw();
    Txn t;
    int id;
    if (noc_awvalid && !aw_taken)
      return;
    aw_taken = 0;
    noc_awvalid = 1'b0;
    aw_current = null;
    if (aw_queue.size() == 0)
      return;
    t = aw_queue[0];
    if (!t.fixed_id) begin
      id = free_id(1);
      if (id < 0)
        return;
      t.id = 8'(id);
    end
    void'(aw_queue.pop_front());
    aw_id_use[t.id]++;
    aw_current = t;
    noc_awvalid = 1'b1;
    noc_awid    = t.id;
    noc_awaddr  = t.addr;
    noc_awlen   = t.len;
    noc_awsize  = t.size;
    noc_awburst = t.burst;
    noc_awuser  = {t.config_packet, t.slot, t.tensor};
  endfunction

  function automatic void present_ar();
    Txn t;
    int id;
    if (noc_arvalid && !ar_taken)
      return;
    ar_taken = 0;
    noc_arvalid = 1'b0;
    ar_current = null;
    if (ar_queue.size() == 0)
      return;
    if (ar_gate != null)
      if (!ar_gate.confirmed)
        return;
    t = ar_queue[0];
    if (!t.fixed_id) begin
      id = free_id(0);
      if (id < 0)
        return;
      t.id = 8'(id);
    end
    void'(ar_queue.pop_front());
    ar_id_use[t.id]++;
    ar_current = t;
    noc_arvalid = 1'b1;
    noc_arid    = t.id;
    noc_araddr  = t.addr;
    noc_arlen   = t.len;
    noc_arsize  = t.size;
    noc_arburst = t.burst;
    noc_aruser  = {t.slot, t.tensor};
  endfunction

  function automatic void present_w();
    if (noc_wvalid && !w_taken)
      return;
    w_taken = 0;
    noc_wvalid = 1'b0;
    if (w_current == null && w_queue.size() > 0) begin
      w_current = w_queue.pop_front();
      w_beat = 0;
    end
    if (w_current == null || !rng_noc.chance(w_valid_percent))
      return;
    noc_wvalid = 1'b1;
    noc_wdata  = w_current.wdata[w_beat];
    noc_wstrb  = w_current.wstrb[w_beat];
    noc_wlast  = w_beat == int'(w_current.len);
  endfunction

  function automatic void present_query();
    if (poison_req_valid && !query_taken)
      return;
    query_taken = 0;
    poison_req_valid = 1'b0;
    query_current = null;
    if (query_queue.size() == 0)
      return;
    query_current = query_queue.pop_front();
    poison_req_valid = 1'b1;
    poison_req_tensor = query_current.tensor;
  endfunction

  always @(negedge core_clk) begin
    if (models_on && !finishing) begin
      present_aw();
      present_w();
      present_ar();
      present_query();
      noc_bready = rng_noc.chance(noc_ready_percent);
      noc_rready = rng_noc.chance(noc_ready_percent);
      poison_resp_ready = rng_noc.chance(query_ready_percent);
      drive_controller();
    end
  end

  // PROTOCOL ASSERTIONS

  property held(logic valid, logic ready);
    @(posedge core_clk) disable iff (!core_rst_n || !core_checks)
      valid && !ready |=> valid;
  endproperty

  property steady(logic valid, logic ready, logic [143:0] payload);
    @(posedge core_clk) disable iff (!core_rst_n || !core_checks)
      valid && !ready |=> $stable(payload);
  endproperty

  a_noc_b_held:     assert property (held(noc_bvalid, noc_bready)) else fail("noc_bvalid fell before noc_bready");
  a_noc_b_steady:   assert property (steady(noc_bvalid, noc_bready, {noc_bid, noc_bresp})) else fail("noc_b payload changed while waiting");
  a_noc_r_held:     assert property (held(noc_rvalid, noc_rready)) else fail("noc_rvalid fell before noc_rready");
  a_noc_r_steady:   assert property (steady(noc_rvalid, noc_rready, {noc_rid, noc_rdata, noc_rresp, noc_rlast})) else fail("noc_r payload changed while waiting");
  a_mc_aw_held:     assert property (held(mc_awvalid, mc_awready)) else fail("mc_awvalid fell before mc_awready");
  a_mc_aw_steady:   assert property (steady(mc_awvalid, mc_awready, {mc_awid, mc_awaddr, mc_awlen, mc_awsize, mc_awburst, mc_awuser})) else fail("mc_aw payload changed while waiting");
  a_mc_w_held:      assert property (held(mc_wvalid, mc_wready)) else fail("mc_wvalid fell before mc_wready");
  a_mc_w_steady:    assert property (steady(mc_wvalid, mc_wready, {mc_wdata, mc_wstrb, mc_wlast})) else fail("mc_w payload changed while waiting");
  a_mc_ar_held:     assert property (held(mc_arvalid, mc_arready)) else fail("mc_arvalid fell before mc_arready");
  a_mc_ar_steady:   assert property (steady(mc_arvalid, mc_arready, {mc_arid, mc_araddr, mc_arlen, mc_arsize, mc_arburst, mc_aruser})) else fail("mc_ar payload changed while waiting");
  a_poison_held:    assert property (held(poison_resp_valid, poison_resp_ready)) else fail("poison_resp_valid fell before poison_resp_ready");
  a_poison_steady:  assert property (steady(poison_resp_valid, poison_resp_ready, {poison_resp_poison, poison_resp_open})) else fail("poison response changed while waiting");

  // TEST HELPERS

  function automatic bit [33:0] line_of(int tensor, int index);
    return (34'(tensor) << 20) + 34'(index) * 34'd16;  // 1 KiB row pitch
  endfunction

  function automatic Txn packet(int tensor, bit [1:0] slot, bit [1:0] operation, int count);
    Txn t;
    t = new_txn();
    t.write = 1;
    t.config_packet = 1;
    t.len = 8'd0;
    t.tensor = 9'(tensor);
    t.slot = slot;
    t.addr = {18'h0, operation, 14'(count), 6'h0};
    t.wdata.push_back(rng_test.next128());
    t.wstrb.push_back(16'hffff);
    return t;
  endfunction

  function automatic Txn line_write(int tensor, bit [1:0] slot, bit [33:0] line);
    Txn t;
    t = new_txn();
    t.write = 1;
    t.tensor = 9'(tensor);
    t.slot = slot;
    t.addr = {line, 6'h0};
    for (int beat = 0; beat < 4; beat++) begin
      t.wdata.push_back(rng_test.next128());
      t.wstrb.push_back(16'hffff);
    end
    return t;
  endfunction

  function automatic Txn line_read(int tensor, bit [1:0] slot, bit [33:0] line);
    Txn t;
    t = new_txn();
    t.tensor = 9'(tensor);
    t.slot = slot;
    t.addr = {line, 6'h0};
    return t;
  endfunction

  function automatic void issue(Txn t);
    live[t.serial] = t;
    if (t.write) begin
      if (!t.config_packet && t.wdata.size() == 4)
        written[t.line()] = {t.wdata[3], t.wdata[2], t.wdata[1], t.wdata[0]};
      aw_queue.push_back(t);
    end else begin
      ar_queue.push_back(t);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_done(Txn t, int limit = 3000);
    int start;
    start = cycle;
    while (!t.done && !t.dropped && cycle - start < limit)
      @(posedge core_clk);
    if (!t.done && !t.dropped)
      fatal($sformatf("%s was not answered within %0d cycles (taken %0d, at the controller %0d)",
                     t.describe(), limit, t.accepted, t.mc_seen));
  endtask

  task automatic wait_taken(Txn t, int limit = 3000);
    int start;
    start = cycle;
    while (!t.accepted && !t.dropped && cycle - start < limit)
      @(posedge core_clk);
    if (!t.accepted)
      fatal($sformatf("%s was not taken within %0d cycles", t.describe(), limit));
  endtask

  task automatic wait_idle(int limit = 4000);
    int start;
    start = cycle;
    while ((live.size() > 0 || query_queue.size() > 0 || query_waiting.size() > 0) && cycle - start < limit)
      @(posedge core_clk);
    if (live.size() > 0) begin
      foreach (live[serial]) begin
        fail($sformatf("%s still open after %0d cycles (taken %0d, at the controller %0d, beats %0d)",
                       live[serial].describe(), limit, live[serial].accepted, live[serial].mc_seen, live[serial].beats_seen));
        break;
      end
    end
    if (query_queue.size() > 0 || query_waiting.size() > 0)
      fail($sformatf("poison queries still open after %0d cycles", limit));
  endtask

  task automatic query(int tensor, output bit poison, output bit open);
    Query q;
    int   start;
    q = new(9'(tensor));
    query_queue.push_back(q);
    start = cycle;
    while (!q.done && !q.dropped && cycle - start < 2000)
      @(posedge core_clk);
    if (!q.done)
      fatal($sformatf("poison query of tensor %0d not answered", tensor));
    poison = q.poison;
    open = q.open;
  endtask

  // Key load on key_clk, which the slot model follows
  task automatic load_key(bit [1:0] slot, bit [127:0] key, bit wait_end = 1);
    KeyJob job;
    int    key_id;
    key_id = add_key(key);
    job = new(slot, key, key_id);
    key_queue.push_back(job);
    if (wait_end)
      wait_key(job);
  endtask

  task automatic wait_key(KeyJob job, int limit = 3000);
    int start;
    start = cycle;
    while (!job.done && !job.aborted && cycle - start < limit)
      @(posedge core_clk);
    if (!job.done && !job.aborted)
      fatal($sformatf("key load of slot %0d did not end within %0d cycles (%0d words taken)", job.slot, limit, job.words));
  endtask

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    core_rst_n = 1'b0;
    #(period_ns * cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic key_reset(int cycles = KEY_RESET_CYCLES);
    key_rst_n = 1'b0;
    #(key_period_ns * cycles);
    key_rst_n = 1'b1;
  endtask

  // Both resets from time zero, then the initialization
  task automatic bring_up();
    #(period_ns * 0.2);
    fork
      core_reset(16);
      key_reset(6);
    join
    wait_cycles(INIT_CYCLES + 8);
  endtask

  // Open a write pass over the given lines and issue them right behind the packet
  task automatic write_pass(int tensor, bit [1:0] slot, bit [33:0] lines [$], output Pass p, input bit wait_end = 1);
    Txn cfg;
    cfg = packet(tensor, slot, 2'd0, lines.size());
    issue(cfg);
    foreach (lines[i])
      issue(line_write(tensor, slot, lines[i]));
    wait_taken(cfg);
    p = cfg.pass;
    if (p == null)
      fail($sformatf("write pass on tensor %0d was refused", tensor));
    if (wait_end && p != null)
      wait_closed(p);
  endtask

  // Read lines wait for the packet's B, so that every lookup sees the open pass
  task automatic read_pass(int tensor, bit [1:0] slot, bit [33:0] lines [$], output Pass p, input bit wait_end = 1);
    Txn cfg;
    cfg = packet(tensor, slot, 2'd1, lines.size());
    issue(cfg);
    wait_done(cfg);
    p = cfg.pass;
    if (p == null) begin
      fail($sformatf("read pass on tensor %0d was refused", tensor));
      return;
    end
    wait_cycles(STALE_CYCLES + 1);
    foreach (lines[i])
      issue(line_read(tensor, slot, lines[i]));
    if (wait_end)
      wait_closed(p);
  endtask

  // Close as seen at the ports: every B of a write pass, or a query showing the pass shut
  task automatic wait_closed(Pass p, int limit = 4000);
    int start;
    bit poison;
    bit open;
    if (p == null) begin
      fail("waiting for the close of a pass that never opened");
      return;
    end
    start = cycle;
    if (p.write) begin
      while (!p.confirmed && cycle - start < limit)
        @(posedge core_clk);
    end else begin
      while (p.packet_response_cycle < 0 && cycle - start < limit)
        @(posedge core_clk);
      wait_cycles(STALE_CYCLES + 1);
      while (!p.confirmed && cycle - start < limit) begin
        query(p.tensor, poison, open);
      end
    end
    if (!p.confirmed) begin
      fatal($sformatf("pass on tensor %0d did not close within %0d cycles (%0d of %0d lines taken, %0d items known)",
                     p.tensor, limit, p.lines_accepted, p.count, p.items_known));
      return;
    end
    wait_cycles(STALE_CYCLES + 1);
    query(p.tensor, poison, open);
    if (open)
      fail($sformatf("tensor %0d: open bit still set after the pass closed", p.tensor));
    if (!p.predicted)
      fail($sformatf("tensor %0d: pass closed before the bench knew all its lines", p.tensor));
    else if (poison != p.final_poison)
      fail($sformatf("tensor %0d: poison %0d after the pass, expected %0d", p.tensor, poison, p.final_poison));
  endtask

  function automatic void expect_outcome(Pass p, bit poison, string what);
    if (p == null)
      return;
    if (!p.predicted)
      fail($sformatf("%s: outcome of tensor %0d not known", what, p.tensor));
    else if (p.final_poison != poison)
      bench_fault($sformatf("%s: the model gives poison %0d, the test meant %0d", what, p.final_poison, poison));
  endfunction

  function automatic void lines_of(int tensor, int first, int count, ref bit [33:0] lines [$]);
    lines.delete();
    for (int index = first; index < first + count; index++)
      lines.push_back(line_of(tensor, index));
  endfunction

  function automatic void shuffle_lines(ref bit [33:0] lines [$]);
    bit [33:0] line;
    int        other;
    for (int index = lines.size() - 1; index > 0; index--) begin
      other = rng_test.range(0, index);
      line = lines[index];
      lines[index] = lines[other];
      lines[other] = line;
    end
  endfunction

  function automatic int controller_ids_busy();
    int count;
    count = 0;
    foreach (mc_id_busy[id])
      count += int'(mc_id_busy[id]);
    return count;
  endfunction

  // Release the controller's answers once the given number of controller IDs are outstanding
  task automatic release_controller_at(int outstanding, string what);
    int start;
    start = cycle;
    while (controller_ids_busy() < outstanding && cycle - start < 3000)
      @(posedge core_clk);
    if (controller_ids_busy() < outstanding)
      bench_fault($sformatf("%s: only %0d of %0d controller IDs outstanding", what, controller_ids_busy(), outstanding));
    mc_hold = 0;
  endtask

  // CRYPTOGRAPHY SELF-CHECK

  string cases = "tests/cases";

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic check_cryptography();
    bit [383:0]  kat [64];
    bit [1407:0] schedules [8];
    bit [487:0]  stream [128];
    bit [867:0]  hashes [64];
    bit [255:0]  pads [32];
    bit [323:0]  hash_keys [8];
    bit [191:0]  products [64];
    key_schedule_t schedule;
    bit [511:0]  beats;
    int          checked;
    bit [127:0]  fips_key [2];
    bit [127:0]  fips_plain [2];
    bit [127:0]  fips_cipher [2];
    string       names [7];

    void'($value$plusargs("cases=%s", cases));

    // FIPS-197 appendix B and C.1
    fips_key[0]    = 128'h2b7e151628aed2a6abf7158809cf4f3c;
    fips_plain[0]  = 128'h3243f6a8885a308d313198a2e0370734;
    fips_cipher[0] = 128'h3925841d02dc09fbdc118597196a0b32;
    fips_key[1]    = 128'h000102030405060708090a0b0c0d0e0f;
    fips_plain[1]  = 128'h00112233445566778899aabbccddeeff;
    fips_cipher[1] = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
    for (int i = 0; i < 2; i++)
      if (aes_encrypt(aes_expand(fips_key[i]), fips_plain[i]) != fips_cipher[i])
        fail($sformatf("bench AES fails FIPS-197 vector %0d", i));
    if (gf_mul(64'h8000_0000_0000_0000, 64'h2) != 64'h1b)
      fail("bench GF(2^64) product x^63 * x is not x^4 + x^3 + x + 1");

    names = '{"aes_kat.hex", "round_keys.hex", "keystream.hex", "line_hash.hex", "pad.hex", "hash_key.hex", "gf_mul.hex"};
    foreach (names[i])
      if (!file_present({cases, "/", names[i]})) begin
        fail($sformatf("test vectors %s/%s are missing", cases, names[i]));
        return;
      end

    foreach (kat[i]) kat[i] = '1;
    foreach (schedules[i]) schedules[i] = '1;
    foreach (stream[i]) stream[i] = '1;
    foreach (hashes[i]) hashes[i] = '1;
    foreach (pads[i]) pads[i] = '1;
    foreach (hash_keys[i]) hash_keys[i] = '1;
    foreach (products[i]) products[i] = '1;
    $readmemh({cases, "/aes_kat.hex"}, kat);
    $readmemh({cases, "/round_keys.hex"}, schedules);
    $readmemh({cases, "/keystream.hex"}, stream);
    $readmemh({cases, "/line_hash.hex"}, hashes);
    $readmemh({cases, "/pad.hex"}, pads);
    $readmemh({cases, "/hash_key.hex"}, hash_keys);
    $readmemh({cases, "/gf_mul.hex"}, products);
    checked = 0;

    foreach (kat[i])
      if (kat[i] != '1) begin
        checked++;
        if (aes_encrypt(aes_expand(kat[i][383:256]), kat[i][255:128]) != kat[i][127:0])
          fail($sformatf("bench AES differs from aes_kat.hex line %0d", i + 2));
      end
    foreach (schedules[i])
      if (schedules[i] != '1) begin
        checked++;
        schedule = aes_expand(schedules[i][1407:1280]);
        for (int round = 0; round < 11; round++)
          if (schedule[round] != schedules[i][1407 - 128 * round -: 128])
            fail($sformatf("bench key expansion differs from round_keys.hex line %0d, round %0d", i + 2, round));
      end
    foreach (stream[i])
      if (stream[i] != '1) begin
        checked++;
        schedule = aes_expand(stream[i][483:356]);
        if (counter_block(DOMAIN_DATA, stream[i][352:344], stream[i][343:296], stream[i][293:260], stream[i][257:256])
            != stream[i][255:128])
          fail($sformatf("bench counter block differs from keystream.hex line %0d", i + 2));
        if (keystream_block(schedule, stream[i][352:344], stream[i][343:296], stream[i][293:260], stream[i][257:256])
            != stream[i][127:0])
          fail($sformatf("bench keystream differs from keystream.hex line %0d", i + 2));
      end
    foreach (hashes[i])
      if (hashes[i] != '1) begin
        checked++;
        schedule = aes_expand(schedules[hashes[i][865:864]][1407:1280]);
        beats = {hashes[i][255:128], hashes[i][383:256], hashes[i][511:384], hashes[i][639:512]};
        if (hash_key(schedule) != hashes[i][767:704])
          fail($sformatf("bench hash key differs from line_hash.hex line %0d", i + 2));
        if (line_mask(schedule, hashes[i][860:852], hashes[i][851:804], hashes[i][801:768]) != hashes[i][703:640])
          fail($sformatf("bench line mask differs from line_hash.hex line %0d", i + 2));
        if (line_hash(hashes[i][767:704], beats, hashes[i][801:768], hashes[i][851:804]) != hashes[i][127:64])
          fail($sformatf("bench line hash differs from line_hash.hex line %0d", i + 2));
        if (line_value(hashes[i][767:704], hashes[i][703:640], beats, hashes[i][801:768], hashes[i][851:804]) != hashes[i][63:0])
          fail($sformatf("bench line value differs from line_hash.hex line %0d", i + 2));
      end
    foreach (pads[i])
      if (pads[i] != '1) begin
        checked++;
        schedule = aes_expand(schedules[pads[i][253:252]][1407:1280]);
        if (counter_block(DOMAIN_PAD, pads[i][248:240], pads[i][239:192], '0, '0) != pads[i][191:64])
          fail($sformatf("bench pad block differs from pad.hex line %0d", i + 2));
        if (pass_pad(schedule, pads[i][248:240], pads[i][239:192]) != pads[i][63:0])
          fail($sformatf("bench pad differs from pad.hex line %0d", i + 2));
      end
    foreach (hash_keys[i])
      if (hash_keys[i] != '1) begin
        checked++;
        schedule = aes_expand(schedules[hash_keys[i][321:320]][1407:1280]);
        if (aes_encrypt(schedule, hash_keys[i][319:192]) != hash_keys[i][191:64] || hash_key(schedule) != hash_keys[i][63:0])
          fail($sformatf("bench hash key differs from hash_key.hex line %0d", i + 2));
      end
    foreach (products[i])
      if (products[i] != '1) begin
        checked++;
        if (gf_mul(products[i][191:128], products[i][127:64]) != products[i][63:0])
          fail($sformatf("bench GF(2^64) product differs from gf_mul.hex line %0d", i + 2));
      end
    if (checked < 100)
      fail($sformatf("only %0d test vectors read from %s", checked, cases));
    $display("cryptography checked against %0d vectors", checked);
  endtask

  // END OF RUN

  task automatic finish_run();
    wait_idle();
    wait_cycles(20);
    foreach (mc_expect_w[i])
      fail($sformatf("%s was never sent to the controller", mc_expect_w[i].describe()));
    foreach (mc_expect_r[i])
      fail($sformatf("%s was never sent to the controller", mc_expect_r[i].describe()));
    if (mc_aw_queue.size() > 0 || mc_w_data.size() > 0)
      fail($sformatf("controller holds %0d writes without data and %0d beats without an address", mc_aw_queue.size(), mc_w_data.size()));
    for (int tensor = 0; tensor < 512; tensor++)
      check_poison_history(tensor);
    finishing = 1;
    if (errors > 0) begin
      $display("BENCH FAIL: %0d failures in test %s", errors, test_name);
      $error("%0d failures", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // TEST STEPS SHARED BY SEVERAL RUNS

  bit background_on = 0;

  // Reads outside any pass on tensors 90 to 93, to keep lines in flight
  task automatic background_reads(bit [1:0] slot_a, bit [1:0] slot_b, int most = 24);
    int index;
    int tensor;
    index = 0;
    while (background_on) begin
      if (live.size() < most) begin
        tensor = 90 + index % 4;
        issue(line_read(tensor, index % 2 == 0 ? slot_a : slot_b, line_of(tensor, (index / 4) % 64)));
        index++;
      end
      wait_cycles(rng_test.range(1, 5));
    end
  endtask

  task automatic open_pass(int tensor, bit [1:0] slot, bit write, int count, output Pass p);
    Txn cfg;
    cfg = packet(tensor, slot, write ? 2'd0 : 2'd1, count);
    issue(cfg);
    wait_done(cfg);
    wait_cycles(STALE_CYCLES + 1);
    p = cfg.pass;
    if (p == null)
      fail($sformatf("%s pass on tensor %0d was refused", write ? "write" : "read", tensor));
  endtask

  // Requests held at the ports across a core reset, which must all wait for the initialization
  Txn   held_read;
  Txn   held_write;
  Query held_query;

  function automatic void hold_accesses(bit [1:0] slot);
    held_read = line_read(85, slot, line_of(85, 0));
    held_write = line_write(85, slot, line_of(85, 1));
    held_query = new(9'd85);
    issue(held_read);
    issue(held_write);
    query_queue.push_back(held_query);
  endfunction

  task automatic check_held_accesses();
    int    offset;
    int    key_end;
    string install;
    wait_taken(held_read, 2000);
    wait_taken(held_write, 2000);
    while ((key_current != null || key_queue.size() > 0) && cycle - core_release_cycle < 3000)
      @(posedge core_clk);
    while (held_query.request_cycle < 0 && cycle - core_release_cycle < INIT_CYCLES + INIT_SLACK + 100)
      @(posedge core_clk);
    // A key install after the reset may keep the ports closed longer, so the bound then follows
    // the end of the key handshake
    key_end = key_install_seen ? key_end_cycle : -1;
    install = key_install_seen ? $sformatf(", a key handshake ran until %0d cycles after it", key_end - core_release_cycle) : "";
    offset = held_read.accept_cycle - core_release_cycle;
    if (offset > INIT_CYCLES + INIT_SLACK && held_read.accept_cycle > key_end + INIT_SLACK)
      fail($sformatf("read waiting from the end of core_rst_n taken %0d cycles after it%s", offset, install));
    offset = held_write.accept_cycle - core_release_cycle;
    if (offset > INIT_CYCLES + INIT_SLACK && held_write.accept_cycle > key_end + INIT_SLACK)
      fail($sformatf("write waiting from the end of core_rst_n taken %0d cycles after it%s", offset, install));
    offset = held_query.request_cycle - core_release_cycle;
    if (held_query.request_cycle < 0 || (offset > INIT_CYCLES + INIT_SLACK && held_query.request_cycle > key_end + INIT_SLACK))
      fail($sformatf("poison query waiting from the end of core_rst_n taken %0d cycles after it%s", offset, install));
    wait_done(held_read);
    wait_done(held_write);
    while (!held_query.done && !held_query.dropped && cycle - core_release_cycle < INIT_CYCLES + 1000)
      @(posedge core_clk);
    if (!held_query.done || held_query.poison != 1'b1 || held_query.open != 1'b0)
      fail($sformatf("poison query after the core reset: done %0d poison %0d open %0d, expected poison 1 open 0",
                     held_query.done, held_query.poison, held_query.open));
    $display("first accesses after core reset taken %0d cycles after it ended", held_read.accept_cycle - core_release_cycle);
  endtask

  // Write pass, read pass, and the outcome that the test means
  task automatic pass_pair(int tensor, bit [1:0] slot, int count, bit poison, string what);
    bit [33:0] lines [$];
    Pass       p;
    lines_of(tensor, 0, count, lines);
    write_pass(tensor, slot, lines, p);
    read_pass(tensor, slot, lines, p);
    expect_outcome(p, poison, what);
  endtask

  // Time in key_clk cycles from the first key word to key_load_ready rising again
  task automatic clean_key_load(bit [1:0] slot, output int length);
    KeyJob job;
    job = new(slot, rng_test.next128(), 0);
    job.key_id = add_key(job.key);
    key_queue.push_back(job);
    wait_key(job);
    length = job.end_cycle - job.first_word_cycle;
  endtask

  // Start a key load and return when its first word has been taken
  task automatic start_key_load(bit [1:0] slot, output KeyJob job);
    int start;
    job = new(slot, rng_test.next128(), 0);
    job.key_id = add_key(job.key);
    key_queue.push_back(job);
    start = cycle;
    while (job.words == 0 && !job.aborted && cycle - start < 1000)
      @(posedge key_clk);
    if (job.words == 0)
      fail($sformatf("first key word of slot %0d not taken", slot));
  endtask

  // One read on each key slot, checked against the key that the slot model holds for it
  task automatic read_every_slot(int tensor, int index);
    Txn reads [$];
    Txn t;
    for (int slot = 0; slot < 4; slot++) begin
      t = line_read(tensor, 2'(slot), line_of(tensor, 4 * index + slot));
      reads.push_back(t);
      issue(t);
    end
    foreach (reads[i]) begin
      wait_done(reads[i]);
      if (reads[i].done && !reads[i].forward)
        bench_fault($sformatf("%s: the slot model holds no key for slot %0d", reads[i].describe(), i));
    end
  endtask

  // Edge on which key_load_ready rises, called as key_rst_n ends
  task automatic check_ready_rise(string what);
    int rise;
    rise = 0;
    while (key_load_ready !== 1'b1 && rise < 100) begin
      @(posedge key_clk);
      @(negedge key_clk);
      rise++;
    end
    if (key_load_ready !== 1'b1)
      fail($sformatf("%s: key_load_ready still low %0d key_clk edges after key_rst_n ended, expected high from edge 3",
                     what, rise));
    else if (rise != 3)
      fail($sformatf("%s: key_load_ready rose on key_clk edge %0d after key_rst_n ended, expected edge 3", what, rise));
  endtask

  // One read on each slot once the ports open after both resets, each refused at the NoC port
  task automatic check_slots_unloaded(string what, int tensor, int index);
    Txn t;
    bit forwarded;
    int beats;
    int refused_beats;
    int start;
    while (cycle < quiet_until)
      @(posedge core_clk);

    // Both resets together at their minimum lengths leave every slot unloaded
    for (int slot = 0; slot < 4; slot++) begin
      slots[slot].set(NO_KEY);
      slots[slot].pending = NO_KEY;
    end

    for (int slot = 0; slot < 4; slot++) begin
      t = line_read(tensor, 2'(slot), line_of(tensor, 4 * index + slot));
      issue(t);
      forwarded = 0;
      beats = 0;
      refused_beats = 0;
      start = cycle;
      while (!t.done && !t.dropped && cycle - start < 1000) begin
        @(posedge core_clk);
        if (mc_arvalid)
          forwarded = 1;
        if (t.accepted && noc_rvalid && noc_rready && noc_rid == t.id) begin
          beats++;
          if (noc_rresp == SLVERR)
            refused_beats++;
        end
      end
      if (!t.done)
        fail($sformatf("%s: %s not answered within 1000 cycles", what, t.describe()));
      if (t.forward || forwarded)
        fail($sformatf("%s: %s reached the controller (bench %0d, mc_arvalid %0d)",
                       what, t.describe(), t.forward, forwarded));
      if (beats != 4 || refused_beats != 4)
        fail($sformatf("%s: %s got %0d of %0d R beats SLVERR, expected 4 of 4",
                       what, t.describe(), refused_beats, beats));
    end
  endtask

  // WORKLOAD

  task automatic test_workload();
    bit [33:0] lines [$];
    Pass       write_a;
    Pass       write_b;
    Pass       read_c;
    Pass       read_d;
    Pass       short_passes [$];
    Pass       p;
    int        lines_per_tensor;
    int        start;
    int        total;
    real       rate;

    lines_per_tensor = 48;
    bring_up();
    load_key(2'd0, rng_test.next128());
    mc_latency_min = 8;
    mc_latency_max = 40;
    mc_reorder = 1;

    // Content for the read passes
    lines_of(10, 0, lines_per_tensor, lines);
    write_pass(10, 2'd0, lines, read_c, 0);
    lines_of(11, 0, lines_per_tensor, lines);
    write_pass(11, 2'd0, lines, read_d, 0);
    wait_closed(read_c);
    wait_closed(read_d);

    // Every pass of the window opens before it
    open_pass(10, 2'd0, 0, lines_per_tensor, read_c);
    open_pass(11, 2'd0, 0, lines_per_tensor, read_d);
    open_pass(20, 2'd0, 1, lines_per_tensor, write_a);
    open_pass(21, 2'd0, 1, lines_per_tensor, write_b);
    wait_idle();

    // Steady state: reads and writes of one key slot mixed, unique IDs, 1 KiB stride, lines reordered
    // by the controller
    start = completions.size();
    for (int index = 0; index < lines_per_tensor; index++) begin
      issue(line_write(20, 2'd0, line_of(20, index)));
      issue(line_read(10, 2'd0, line_of(10, index)));
      issue(line_write(21, 2'd0, line_of(21, index)));
      issue(line_read(11, 2'd0, line_of(11, index)));
    end
    wait_idle();
    total = 4 * lines_per_tensor;
    rate = real'(completions[start + total - 17] - completions[start + 16]) / real'(total - 33);
    $display("FIGURE cycles_per_line %0.3f", rate);
    if (rate > LINE_RATE_BOUND)
      fail($sformatf("%0.3f cycles per line in steady state, bound %0.1f", rate, LINE_RATE_BOUND));
    wait_closed(write_a);
    wait_closed(write_b);
    wait_closed(read_c);
    wait_closed(read_d);
    expect_outcome(read_c, 0, "workload read pass");
    expect_outcome(read_d, 0, "workload read pass");

    // Short write passes opened inside the window, beside reads outside any pass
    start = completions.size();
    for (int number = 0; number < 6; number++) begin
      issue(packet(30 + number, 2'd0, 2'd0, 16));
      for (int index = 0; index < 16; index++) begin
        issue(line_write(30 + number, 2'd0, line_of(30 + number, index)));
        issue(line_read(20, 2'd0, line_of(20, 16 * number + index)));
      end
    end
    wait_idle();
    total = 6 * 32;
    rate = real'(completions[start + total - 9] - completions[start + 8]) / real'(total - 17);
    $display("FIGURE cycles_per_line_with_opens %0.3f", rate);
    for (int number = 0; number < 6; number++) begin
      p = tensors[30 + number].pass;
      if (p == null)
        fail($sformatf("short pass on tensor %0d was refused", 30 + number));
      else
        wait_closed(p);
    end
  endtask

  // LATENCY

  task automatic test_latency();
    Txn        t;
    Pass       p;
    bit [33:0] lines [$];
    int        beat_latency;
    int        keystream_latency;
    int        value;

    bring_up();
    load_key(2'd0, rng_test.next128());
    mc_latency_min = 0;
    mc_latency_max = 0;
    mc_b_latency_min = 0;
    mc_b_latency_max = 0;
    mc_reorder = 0;

    // Controller beat to plaintext, keystream long ready
    beat_latency = 0;
    for (int index = 0; index < 3; index++) begin
      t = line_read(40, 2'd0, line_of(40, index));
      t.controller_delay = 60;
      issue(t);
      wait_done(t);
      for (int beat = 0; beat < 4; beat++) begin
        value = t.noc_beat_cycle[beat] - t.cipher_cycle[beat];
        if (value > beat_latency)
          beat_latency = value;
      end
    end

    // Request to keystream with the controller answering at once, outside a pass and inside a read pass
    keystream_latency = 0;
    for (int index = 0; index < 3; index++) begin
      t = line_read(40, 2'd0, line_of(40, 8 + index));
      issue(t);
      wait_done(t);
      value = t.first_beat_cycle - t.accept_cycle - beat_latency;
      if (value > keystream_latency)
        keystream_latency = value;
    end
    lines_of(41, 0, 3, lines);
    write_pass(41, 2'd0, lines, p);
    open_pass(41, 2'd0, 0, 3, p);
    foreach (lines[i]) begin
      t = line_read(41, 2'd0, lines[i]);
      issue(t);
      wait_done(t);
      value = t.first_beat_cycle - t.accept_cycle - beat_latency;
      if (value > keystream_latency)
        keystream_latency = value;
    end
    wait_closed(p);
    expect_outcome(p, 0, "latency read pass");

    $display("FIGURE request_to_keystream_cycles %0d", keystream_latency);
    $display("FIGURE read_beat_to_plaintext_cycles %0d", beat_latency);
    if (keystream_latency > KEYSTREAM_BOUND)
      fail($sformatf("request to keystream %0d cycles, bound %0d", keystream_latency, KEYSTREAM_BOUND));
    if (beat_latency > READ_BEAT_BOUND)
      fail($sformatf("read beat to plaintext %0d cycles, bound %0d", beat_latency, READ_BEAT_BOUND));
  endtask

  // PASSES

  task automatic test_passes();
    bit [33:0] lines [$];
    Pass       p;
    Txn        reads [$];
    Txn        t;

    bring_up();
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());

    // Intact, and the plaintext comes back
    lines_of(40, 0, 8, lines);
    write_pass(40, 2'd0, lines, p);
    expect_outcome(p, 1, "write pass keeps poison");
    open_pass(40, 2'd0, 0, 8, p);
    foreach (lines[i]) begin
      t = line_read(40, 2'd0, lines[i]);
      reads.push_back(t);
      issue(t);
    end
    wait_closed(p);
    expect_outcome(p, 0, "intact pass");
    foreach (reads[i])
      if (reads[i].rdata != written[reads[i].line()])
        fail($sformatf("%s: plaintext differs from what was written", reads[i].describe()));

    // A second read pass of the same lines clears again
    read_pass(40, 2'd0, lines, p);
    expect_outcome(p, 0, "second intact read pass");

    // Lines of another slot inside a pass of slot 0
    lines_of(44, 0, 6, lines);
    begin
      Txn cfg;
      cfg = packet(44, 2'd0, 2'd0, 6);
      issue(cfg);
      foreach (lines[i])
        issue(line_write(44, 2'(i % 2), lines[i]));
      wait_taken(cfg);
      p = cfg.pass;
      wait_closed(p);
      cfg = packet(44, 2'd0, 2'd1, 6);
      issue(cfg);
      wait_done(cfg);
      p = cfg.pass;
      wait_cycles(STALE_CYCLES + 1);
      foreach (lines[i])
        issue(line_read(44, 2'(i % 2), lines[i]));
      wait_closed(p);
      expect_outcome(p, 0, "mixed-slot pass");
    end

    // One tampered line
    lines_of(41, 0, 8, lines);
    write_pass(41, 2'd1, lines, p);
    tamper_line(lines[3], 300);
    read_pass(41, 2'd1, lines, p);
    expect_outcome(p, 1, "tampered line");

    // The same flip in two lines
    lines_of(42, 0, 8, lines);
    write_pass(42, 2'd0, lines, p);
    tamper_line(lines[1], 77);
    tamper_line(lines[6], 77);
    read_pass(42, 2'd0, lines, p);
    expect_outcome(p, 1, "same flip in two lines");

    // Two lines swapped
    lines_of(43, 0, 8, lines);
    write_pass(43, 2'd0, lines, p);
    swap_lines(lines[2], lines[5]);
    read_pass(43, 2'd0, lines, p);
    expect_outcome(p, 1, "two lines swapped");

    // Lines read in another order than written
    lines_of(45, 0, 8, lines);
    write_pass(45, 2'd1, lines, p);
    lines.reverse();
    read_pass(45, 2'd1, lines, p);
    expect_outcome(p, 0, "lines read in reverse order");

    // Every tag of every slice, written and then read, with the controller answering only when all
    // 128 tags hold a line. The read order differs, so most lines are hashed in another slice.
    lines_of(46, 0, 128, lines);
    mc_hold = 1;
    write_pass(46, 2'd1, lines, p, 0);
    release_controller_at(128, "write pass over every tag");
    wait_closed(p);
    open_pass(46, 2'd1, 0, 128, p);
    shuffle_lines(lines);
    mc_hold = 1;
    foreach (lines[i])
      issue(line_read(46, 2'd1, lines[i]));
    release_controller_at(128, "read pass over every tag");
    wait_closed(p);
    expect_outcome(p, 0, "pass over every tag of every slice");

    // Every tag again with a third key, read back twice with the controller answering in falling and
    // then rising controller ID order. Each slice then takes its 32 lines back to back, so its beat
    // buffer fills and its results become ready in reverse tag order, behind a pointer that has
    // already passed them.
    load_key(2'd2, rng_test.next128());
    lines_of(47, 0, 128, lines);
    mc_hold = 1;
    write_pass(47, 2'd2, lines, p, 0);
    release_controller_at(128, "write pass over every tag with slot 2");
    wait_closed(p);
    for (int order = 1; order >= -1; order -= 2) begin
      open_pass(47, 2'd2, 0, 128, p);
      shuffle_lines(lines);
      mc_hold = 1;
      mc_by_id = order;
      foreach (lines[i])
        issue(line_read(47, 2'd2, lines[i]));
      release_controller_at(128, "read pass in controller ID order");
      wait_closed(p);
      mc_by_id = 0;
      expect_outcome(p, 0, order > 0 ? "read pass in falling ID order" : "read pass in rising ID order");
    end

    // Single-line pass pairs, each with a random number of reads outside any pass ahead of its write
    // and of its read, so that the line is often hashed in one slice and read back in another. A
    // fault that adds the same error to every line of one slice cancels out of two passes that hash
    // equally many lines there, as the larger passes above do. The key of slot 3 changes every
    // four pairs.
    for (int number = 0; number < 16; number++) begin
      if (number % 4 == 0)
        load_key(2'd3, rng_test.next128());
      lines_of(48 + number, 0, 1, lines);
      repeat (rng_test.range(0, 3))
        issue(line_read(89, 2'd0, line_of(89, rng_test.range(0, 63))));
      write_pass(48 + number, 2'd3, lines, p);
      repeat (rng_test.range(0, 3))
        issue(line_read(89, 2'd0, line_of(89, rng_test.range(0, 63))));
      read_pass(48 + number, 2'd3, lines, p);
      expect_outcome(p, 0, "single-line pass pair");
    end
  endtask

  // ORDERING

  task automatic test_ordering();
    bit [33:0] lines [$];
    Pass       p;
    Pass       first;
    Txn        first_writes [$];
    Txn        writes [$];
    Txn        reads [$];
    Txn        cfg;
    Txn        t;
    int        offset;
    int        stale;

    bring_up();
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());

    // Reads right behind the last B of a write pass
    lines_of(50, 0, 4, lines);
    cfg = packet(50, 2'd0, 2'd0, 4);
    issue(cfg);
    foreach (lines[i]) begin
      t = line_write(50, 2'd0, lines[i]);
      first_writes.push_back(t);
      issue(t);
    end
    wait_taken(cfg);
    first = cfg.pass;
    ar_gate = first;
    for (int index = 0; index < 6; index++) begin
      t = line_read(50, 2'd0, lines[index % 4]);
      reads.push_back(t);
      issue(t);
    end
    wait_closed(first);
    ar_gate = null;
    wait_idle();
    stale = 0;
    foreach (reads[i]) begin
      offset = reads[i].accept_cycle - first.last_response_cycle;
      if (reads[i].version != first.version)
        stale++;
      $display("read taken %0d cycles after the last B used version %0d", offset, reads[i].version);
    end
    $display("%0d of %0d reads behind the last B used the old version", stale, reads.size());

    // Open and a line of the pass in the next cycle
    cfg = packet(51, 2'd0, 2'd0, 1);
    t = line_write(51, 2'd0, line_of(51, 0));
    issue(cfg);
    issue(t);
    wait_done(t);
    $display("line taken %0d cycles after its packet", t.accept_cycle - cfg.accept_cycle);
    if (t.resp != OKAY)
      fail("line right behind its open was not taken into the pass");
    if (cfg.pass != null)
      wait_closed(cfg.pass);
    lines.delete();
    lines.push_back(line_of(51, 0));
    read_pass(51, 2'd0, lines, p);
    expect_outcome(p, 0, "line right behind its open");

    // One ID reused by reads that the controller returns out of order
    reads.delete();
    for (int index = 0; index < 4; index++) begin
      t = line_read(52, 2'd1, line_of(52, index));
      t.fixed_id = 1;
      t.id = 8'h77;
      t.controller_delay = index == 0 ? 40 : 0;
      reads.push_back(t);
      issue(t);
    end
    wait_idle();
    for (int index = 1; index < 4; index++)
      if (reads[index].done_cycle <= reads[index - 1].done_cycle)
        fail("reads with one ID completed out of order");

    // One ID reused by the writes of a pass, first B held back
    lines_of(53, 0, 4, lines);
    cfg = packet(53, 2'd1, 2'd0, 4);
    issue(cfg);
    foreach (lines[i]) begin
      t = line_write(53, 2'd1, lines[i]);
      t.fixed_id = 1;
      t.id = 8'h66;
      t.controller_delay = i == 0 ? 30 : 0;
      writes.push_back(t);
      issue(t);
    end
    wait_taken(cfg);
    if (cfg.pass != null)
      wait_closed(cfg.pass);
    for (int index = 1; index < 4; index++)
      if (writes[index].done_cycle <= writes[index - 1].done_cycle)
        fail("writes with one ID completed out of order");
    read_pass(53, 2'd1, lines, p);
    expect_outcome(p, 0, "pass written with one ID");

    // Writes outside a write pass
    t = line_write(54, 2'd0, line_of(54, 0));
    issue(t);
    wait_done(t);
    open_pass(55, 2'd0, 0, 1, p);
    t = line_write(55, 2'd0, line_of(55, 0));
    issue(t);
    wait_done(t);
    issue(line_read(55, 2'd0, line_of(55, 0)));
    if (p != null) begin
      wait_closed(p);
      expect_outcome(p, 1, "read pass over a line that was never written");
    end

    // A second write pass of the same plaintext gets a new version and new ciphertext
    lines_of(50, 0, 4, lines);
    cfg = packet(50, 2'd0, 2'd0, 4);
    issue(cfg);
    writes.delete();
    foreach (lines[i]) begin
      t = line_write(50, 2'd0, lines[i]);
      t.wdata = first_writes[i].wdata;
      writes.push_back(t);
      issue(t);
    end
    wait_taken(cfg);
    if (cfg.pass != null) begin
      wait_closed(cfg.pass);
      if (cfg.pass.version != first.version + 1)
        bench_fault("second write pass does not use the next version");
    end
    foreach (writes[i])
      if (writes[i].cipher == first_writes[i].cipher)
        fail($sformatf("%s: second write pass sent the ciphertext of the first", writes[i].describe()));
    read_pass(50, 2'd0, lines, p);
    expect_outcome(p, 0, "second write pass");
  endtask

  // CONTROLLER BEHAVIOUR

  task automatic test_controller();
    bit [33:0] lines [$];
    bit [33:0] whole [$];
    Pass       p;
    Txn        cfg;
    Txn        t;
    Txn        first;
    Txn        second;
    int        start;
    bit        poison;
    bit        open;

    bring_up();
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());

    // Beats of two lines of one slice interleaved
    lines_of(60, 0, 12, lines);
    write_pass(60, 2'd0, lines, p);
    mc_latency_min = 20;
    mc_latency_max = 30;
    mc_interleave = 1;
    read_pass(60, 2'd0, lines, p);
    mc_interleave = 0;
    if (mc_interleaved == 0)
      bench_fault("no two lines of one slice were due together, so no beats were interleaved");
    expect_outcome(p, 1, "interleaved beats");
    $display("%0d lines returned with interleaved beats", mc_interleaved);

    // Lines of one slice returned back to back while waves run
    lines_of(61, 0, 24, lines);
    write_pass(61, 2'd1, lines, p);
    mc_latency_min = 4;
    mc_latency_max = 12;
    mc_group_slice = 1;
    mc_group_size = 4;
    background_on = 1;
    fork
      background_reads(2'd0, 2'd1, 40);
    join_none
    read_pass(61, 2'd1, lines, p);
    background_on = 0;
    wait_idle();
    mc_group_slice = 0;
    if (mc_grouped == 0)
      bench_fault("no run of one slice's lines was returned back to back");
    expect_outcome(p, 0, "lines of one slice back to back");
    $display("%0d runs of one slice's lines returned back to back", mc_grouped);

    // Back-pressure on every channel
    mc_ready_percent = 40;
    mc_valid_percent = 60;
    mc_latency_min = 2;
    mc_latency_max = 50;
    mc_b_latency_min = 1;
    mc_b_latency_max = 40;
    noc_ready_percent = 50;
    w_valid_percent = 60;
    query_ready_percent = 50;
    pass_pair(62, 2'd0, 16, 0, "controller back-pressure");

    // A controller error on a read beat reaches the NoC with that beat
    t = line_read(64, 2'd0, line_of(64, 0));
    t.read_error_beat = 1;
    issue(t);
    wait_done(t);

    // A controller error on a write gives SLVERR, and its pass still closes
    lines_of(63, 0, 4, lines);
    cfg = packet(63, 2'd0, 2'd0, 4);
    issue(cfg);
    foreach (lines[i]) begin
      t = line_write(63, 2'd0, lines[i]);
      t.controller_error = i == 2;
      issue(t);
    end
    wait_taken(cfg);
    if (cfg.pass != null)
      wait_closed(cfg.pass);

    // Runs of eight lines of one slice outside any pass, whose keystream has long been ready, so that
    // their beats hold the keystream buffer port while the waves of later lines finish
    mc_ready_percent = 100;
    mc_valid_percent = 100;
    noc_ready_percent = 100;
    w_valid_percent = 100;
    query_ready_percent = 100;
    mc_latency_min = 100;
    mc_latency_max = 140;
    mc_b_latency_min = 2;
    mc_b_latency_max = 10;
    mc_group_slice = 1;
    mc_group_size = 8;
    for (int index = 0; index < 96; index++)
      issue(line_read(67, 2'(index % 2), line_of(67, index)));
    wait_idle();

    // The same runs with R valid in six cycles of every eight, so that the beats leave the buffer
    // port free now and then while blocks wait for it. A waiting block must still be written before
    // the next wave of its slice finishes, or that wave overwrites it and its line returns wrong
    // plaintext or never ends.
    mc_r_pace = '{1, 1, 1, 1, 0, 1, 1, 0};
    for (int index = 0; index < 96; index++)
      issue(line_read(68, 2'(index % 2), line_of(68, index)));
    wait_idle();
    mc_r_pace.delete();
    mc_group_slice = 0;
    mc_latency_min = 4;
    mc_latency_max = 24;

    // One line at a time with the other slices idle. Three reads after every second write bring
    // dispatch back to that slice, so the next write gets the tag whose B came last.
    lines_of(65, 0, 8, lines);
    open_pass(65, 2'd0, 1, 8, p);
    foreach (lines[i]) begin
      t = line_write(65, 2'd0, lines[i]);
      t.controller_delay = 20;
      issue(t);
      wait_done(t);
      $display("write %0d of the lone-B pass used controller ID %02h", i, t.mc_id);
      if (i % 2 == 0)
        for (int index = 0; index < 3; index++) begin
          t = line_read(66, 2'd0, line_of(66, 8 * i + index));
          issue(t);
          wait_done(t);
        end
    end
    if (p != null)
      wait_closed(p);
    read_pass(65, 2'd0, lines, p);
    expect_outcome(p, 0, "pass written one line at a time");

    // A line that the reference left out for a bad strobe, read back with a controller error
    lines_of(69, 0, 4, lines);
    cfg = packet(69, 2'd0, 2'd0, 4);
    issue(cfg);
    foreach (lines[i]) begin
      t = line_write(69, 2'd0, lines[i]);
      if (i == 2)
        t.wstrb[1] = 16'h00ff;
      issue(t);
    end
    wait_taken(cfg);
    if (cfg.pass != null)
      wait_closed(cfg.pass);
    open_pass(69, 2'd0, 0, 4, p);
    t = line_read(69, 2'd0, lines[2]);
    t.read_error_beat = 2;
    issue(t);
    wait_done(t);
    wait_cycles(40);
    query(69, poison, open);
    if (poison != 1 || open != 1)
      fail($sformatf("tensor 69 in a read pass after a line counted without being folded: poison %0d open %0d",
                     poison, open));
    foreach (lines[i])
      if (i != 2)
        issue(line_read(69, 2'd0, lines[i]));
    if (p != null)
      wait_closed(p);
    expect_outcome(p, 1, "controller error on a line that the reference left out");

    // Two lines with bad strobes, read back on one slice with their beats interleaved
    lines_of(77, 0, 4, lines);
    cfg = packet(77, 2'd1, 2'd0, 4);
    issue(cfg);
    foreach (lines[i]) begin
      t = line_write(77, 2'd1, lines[i]);
      if (i % 2 == 1)
        t.wstrb[i - 1] = 16'hfff0;
      issue(t);
    end
    wait_taken(cfg);
    if (cfg.pass != null)
      wait_closed(cfg.pass);
    open_pass(77, 2'd1, 0, 4, p);
    for (int index = 0; index < 4; index += 2) begin
      t = line_read(77, 2'd1, lines[index]);
      issue(t);
      wait_done(t);
    end

    // Slices are taken in rotation, so three reads outside the pass put the second line on the
    // slice of the first. The controller holds both until they are due together.
    mc_hold = 1;
    mc_interleave = 1;
    first = line_read(77, 2'd1, lines[1]);
    issue(first);
    for (int index = 0; index < 3; index++)
      issue(line_read(89, 2'd1, line_of(89, index)));
    second = line_read(77, 2'd1, lines[3]);
    issue(second);
    start = cycle;
    while (!second.mc_seen && cycle - start < 500)
      @(posedge core_clk);
    wait_cycles(mc_latency_max + 1);
    mc_hold = 0;
    if (p != null)
      wait_closed(p);
    wait_idle();
    mc_interleave = 0;
    if (!first.interleaved || !second.interleaved)
      bench_fault($sformatf("the two lines with bad strobes were not interleaved (controller IDs %02h and %02h)",
                            first.mc_id, second.mc_id));
    expect_outcome(p, 1, "interleaved lines that the reference left out");

    // The whole lines alone, with the count set to match
    whole.push_back(lines[0]);
    whole.push_back(lines[2]);
    read_pass(77, 2'd1, whole, p);
    expect_outcome(p, 0, "read pass over the whole lines");
  endtask

  // MALFORMED REQUESTS

  task automatic test_malformed();
    bit [33:0] lines [$];
    Pass       p;
    Txn        cfg;
    Txn        t;

    bring_up();
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());

    // Shapes that no line has, on both channels
    for (int kind = 0; kind < 5; kind++) begin
      t = line_read(70, 2'd0, line_of(70, kind));
      case (kind)
        0: t.len = 8'd1;
        1: t.len = 8'd7;
        2: t.size = 3'd3;
        3: t.burst = 2'd0;
        4: t.addr[5:0] = 6'h10;
      endcase
      issue(t);
      t = line_write(70, 2'd0, line_of(70, 8 + kind));
      case (kind)
        0: t.len = 8'd1;
        1: t.len = 8'd7;
        2: t.size = 3'd3;
        3: t.burst = 2'd2;
        4: t.addr[5:0] = 6'h20;
      endcase
      while (t.wdata.size() < int'(t.len) + 1) begin
        t.wdata.push_back(rng_test.next128());
        t.wstrb.push_back(16'hffff);
      end
      while (t.wdata.size() > int'(t.len) + 1) begin
        void'(t.wdata.pop_back());
        void'(t.wstrb.pop_back());
      end
      issue(t);
    end
    wait_idle();

    // Slot never loaded
    issue(line_read(71, 2'd3, line_of(71, 0)));
    issue(line_write(71, 2'd3, line_of(71, 1)));
    issue(packet(71, 2'd3, 2'd0, 4));
    wait_idle();

    // Packets refused: operation 2 and 3, count 0, the largest count, wrong length
    issue(packet(72, 2'd0, 2'd2, 4));
    issue(packet(72, 2'd0, 2'd3, 4));
    issue(packet(72, 2'd0, 2'd0, 0));
    issue(packet(72, 2'd0, 2'd1, 16383));
    cfg = packet(72, 2'd0, 2'd0, 4);
    cfg.len = 8'd1;
    cfg.wdata.push_back(rng_test.next128());
    cfg.wstrb.push_back(16'hffff);
    issue(cfg);
    wait_idle();

    // Partial strobes on each beat in turn, where only the whole lines are folded
    lines_of(73, 0, 6, lines);
    cfg = packet(73, 2'd0, 2'd0, 6);
    issue(cfg);
    foreach (lines[i]) begin
      t = line_write(73, 2'd0, lines[i]);
      if (i < 4)
        t.wstrb[i] = 16'hfeff >> i;
      issue(t);

      // An open on the open pass, behind some of its lines, is refused and changes nothing
      if (i == 2)
        issue(packet(73, 2'd1, 2'd1, 9));
    end
    wait_taken(cfg);
    p = cfg.pass;
    if (p != null)
      wait_closed(p);
    lines_of(73, 4, 2, lines);
    read_pass(73, 2'd0, lines, p);
    expect_outcome(p, 0, "pass over the whole lines of a pass with partial lines");

    // Bursts of refused reads and packets against a slow NoC master
    noc_ready_percent = 30;
    for (int index = 0; index < 12; index++) begin
      t = line_read(75, 2'd0, line_of(75, index));
      t.len = 8'(index % 3);
      issue(t);
      issue(packet(75, 2'd0, 2'd2, 4));
    end
    wait_idle();
    noc_ready_percent = 100;

    // A line of a read pass cannot be written
    open_pass(74, 2'd0, 0, 1, p);
    issue(line_write(74, 2'd0, line_of(74, 0)));
    issue(line_read(74, 2'd0, line_of(74, 0)));
    if (p != null)
      wait_closed(p);
  endtask

  // KEYS

  task automatic test_keys();
    bit [33:0] lines [$];
    Pass       p;
    KeyJob     job;
    KeyJob     second;
    Txn        held [$];
    Txn        t;
    int        start;

    bring_up();
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());

    // A key load under traffic, with a write pass of the other slot in flight
    background_on = 1;
    fork
      background_reads(2'd0, 2'd1);
    join_none
    lines_of(80, 0, 16, lines);
    write_pass(80, 2'd1, lines, p, 0);
    wait_cycles(30);
    load_key(2'd0, rng_test.next128());
    wait_cycles(60);
    background_on = 0;
    wait_idle();
    if (p != null)
      wait_closed(p);
    read_pass(80, 2'd1, lines, p);
    expect_outcome(p, 0, "pass beside a key load");

    // A key load while a read is held behind another of the same ID
    for (int index = 0; index < 2; index++) begin
      t = line_read(81, 2'd1, line_of(81, index));
      t.fixed_id = 1;
      t.id = 8'h33;
      t.controller_delay = index == 0 ? 80 : 0;
      held.push_back(t);
      issue(t);
    end
    wait_taken(held[0]);
    start = cycle;
    while (!held[1].accepted && cycle - start < 20)
      @(posedge core_clk);
    load_key(2'd1, rng_test.next128());
    wait_idle();
    foreach (held[i])
      if (held[i].accepted && held[i].keys.size() == 1 && held[i].key_id != held[i].keys[0])
        fail("read held behind an ID used another key than the one of its slot when taken");

    // Two loads back to back: the second waits for the install of the first, and the slot
    // given with the fourth word counts
    job = new(2'd2, rng_test.next128(), 0);
    job.key_id = add_key(job.key);
    job.early_slot = 2'd3;
    second = new(2'd3, rng_test.next128(), 0);
    second.key_id = add_key(second.key);
    key_queue.push_back(job);
    key_queue.push_back(second);
    wait_key(job);
    wait_key(second);
    lines_of(82, 0, 4, lines);
    foreach (lines[i]) begin
      issue(line_read(82, 2'd2, lines[i]));
      issue(line_read(83, 2'd3, lines[i]));
    end
    pass_pair(84, 2'd2, 4, 0, "pass on a freshly loaded slot");
    wait_idle();

    // An install that must wait for reads held at the controller
    mc_latency_min = 60;
    mc_latency_max = 80;
    held.delete();
    for (int index = 0; index < 8; index++) begin
      t = line_read(86, 2'd0, line_of(86, index));
      held.push_back(t);
      issue(t);
    end
    start = cycle;
    while (!held[7].mc_seen && cycle - start < 400)
      @(posedge core_clk);
    load_key(2'd0, rng_test.next128());
    mc_latency_min = 4;
    mc_latency_max = 24;
    wait_idle();
    foreach (held[i])
      if (held[i].keys.size() != 1)
        fail($sformatf("%s was taken during the key load", held[i].describe()));
    pass_pair(87, 2'd0, 4, 0, "pass after an install behind controller reads");
  endtask

  // POISON QUERIES

  bit query_flood = 0;

  task automatic flood_queries(int tensor_a, int tensor_b);
    int index;
    index = 0;
    while (query_flood) begin
      if (query_queue.size() < 2) begin
        Query q;
        q = new(9'(index % 2 == 0 ? tensor_a : tensor_b));
        query_queue.push_back(q);
        index++;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic test_poison();
    bit [33:0] lines [$];
    Pass       p;
    Txn        cfg;
    bit        poison;
    bit        open;

    bring_up();
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());

    // Open bit before, during and after a pass
    query(72, poison, open);
    if (poison != 1 || open != 0)
      fail($sformatf("tensor 72 after reset: poison %0d open %0d", poison, open));
    lines_of(72, 0, 4, lines);
    cfg = packet(72, 2'd0, 2'd0, 4);
    issue(cfg);
    wait_taken(cfg);
    wait_cycles(4);
    query(72, poison, open);
    if (poison != 1 || open != 1)
      fail($sformatf("tensor 72 in its write pass: poison %0d open %0d", poison, open));
    foreach (lines[i])
      issue(line_write(72, 2'd0, lines[i]));
    wait_closed(cfg.pass);

    // A query every cycle while a pass closes, on the tensor and its bank neighbour
    lines_of(70, 0, 16, lines);
    query_flood = 1;
    fork
      flood_queries(70, 71);
    join_none
    write_pass(70, 2'd0, lines, p);
    read_pass(70, 2'd0, lines, p);
    query_flood = 0;
    wait_idle();
    expect_outcome(p, 0, "pass closed under a query every cycle");

    // A pad behind slices busy with reads
    mc_latency_min = 30;
    mc_latency_max = 60;
    for (int index = 0; index < 96; index++)
      issue(line_read(92, 2'd1, line_of(92, index)));
    wait_cycles(20);
    lines_of(73, 0, 4, lines);
    write_pass(73, 2'd0, lines, p, 0);
    mc_latency_min = 4;
    mc_latency_max = 24;
    wait_idle();
    if (p != null)
      wait_closed(p);
    read_pass(73, 2'd0, lines, p);
    expect_outcome(p, 0, "pass whose pad waited behind busy slices");

    // Pads on every tag. The controller holds the reads, so every round of four reads takes one more
    // tag in each slice, and the four packets of the next round put their pads on the tag above.
    begin
      Txn  packets [$];
      Pass opened [$];
      int  start;
      mc_hold = 1;
      for (int round = 0; round < 32; round++) begin
        packets.delete();
        for (int number = 0; number < 4; number++) begin
          cfg = packet(100 + 4 * round + number, 2'd0, 2'd0, 1);
          packets.push_back(cfg);
          issue(cfg);
        end
        foreach (packets[i]) begin
          wait_done(packets[i]);
          if (packets[i].pass == null)
            fail($sformatf("write pass on tensor %0d was refused", packets[i].tensor));
          else
            opened.push_back(packets[i].pass);
        end
        for (int number = 0; number < 4; number++)
          issue(line_read(93, 2'd1, line_of(93, 4 * round + number)));
        start = cycle;
        while (controller_ids_busy() < 4 * round + 4 && cycle - start < 1000)
          @(posedge core_clk);
      end
      mc_hold = 0;
      foreach (opened[i])
        issue(line_write(opened[i].tensor, 2'd0, line_of(opened[i].tensor, 0)));
      foreach (opened[i])
        wait_closed(opened[i]);
    end
  endtask

  // RESETS

  task automatic core_reset_mid_traffic(bit [1:0] held_slot);
    real phase;
    phase = period_ns * (0.15 + 0.7 * real'(rng_test.range(0, 100)) / 100.0);
    #(phase);
    fork
      core_reset();
      begin
        #(period_ns * 2);
        hold_accesses(held_slot);
      end
    join
  endtask

  task automatic test_reset_core();
    bit [33:0] lines [$];
    Pass       p;
    Txn        t;
    KeyJob     job;
    KeyJob     reload;
    KeyJob     reloads [$];
    int        length;
    int        step;
    int        lead;
    int        span;
    int        fourth_cycle;

    bring_up();
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());

    // Core reset alone in mid-traffic
    background_on = 1;
    fork
      background_reads(2'd0, 2'd1);
    join_none
    lines_of(80, 0, 32, lines);
    write_pass(80, 2'd0, lines, p, 0);
    wait_cycles(rng_test.range(40, 120));
    if (live.size() < 8)
      bench_fault("too little traffic in flight at the core reset");
    background_on = 0;

    // Error bursts and back-pressure on both ports at the reset
    mc_ready_percent = 20;
    noc_ready_percent = 20;
    for (int index = 0; index < 6; index++) begin
      t = line_read(79, 2'd0, line_of(79, index));
      t.len = 8'd0;
      issue(t);
      issue(packet(79, 2'd0, 2'd3, 2));
      issue(line_read(78, 2'd0, line_of(78, index)));
    end
    wait_cycles(12);
    core_reset_mid_traffic(2'd1);
    mc_ready_percent = 100;
    noc_ready_percent = 100;
    check_held_accesses();
    wait_idle();

    // The key domain kept running, and the engine works again once keys are back
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());
    pass_pair(80, 2'd0, 8, 0, "pass after a core reset");

    // Core reset in each cycle of a key handshake
    clean_key_load(2'd0, length);
    $display("key handshake takes %0d key_clk cycles", length);
    step = 1;
    void'($value$plusargs("sweep_step=%d", step));
    for (int offset = 0; offset <= length + 1; offset += step) begin
      start_key_load(2'd0, job);
      #(KEY_PERIOD_NS * offset + 0.3 + 4.4 * real'(rng_test.range(0, 100)) / 100.0);
      core_reset_mid_traffic(2'd1);
      check_held_accesses();
      wait_key(job);
      load_key(2'd0, rng_test.next128());
      load_key(2'd1, rng_test.next128());
      issue(line_read(81, 2'd0, line_of(81, offset)));
      issue(line_read(81, 2'd1, line_of(81, offset + 1)));
      wait_idle();
    end
    pass_pair(82, 2'd1, 4, 0, "pass after the handshake sweep");

    // Core reset of the minimum length in each core cycle from the fourth key word until
    // key_load_ready returns, with every slot reloaded as soon as the key port allows
    job = new(2'd1, rng_test.next128(), 0);
    job.key_id = add_key(job.key);
    key_queue.push_back(job);
    wait_key(job);
    lead = job.word_core_cycle[3] - job.word_core_cycle[0];
    span = job.end_core_cycle - job.word_core_cycle[3];
    $display("fourth key word to key_load_ready takes %0d core cycles", span);
    for (int offset = 0; offset <= span; offset += step) begin
      start_key_load(2'd1, job);
      fourth_cycle = job.word_core_cycle[0] + lead;
      wait (cycle >= fourth_cycle + offset);
      #(0.3 * period_ns);
      reloads.delete();
      for (int slot = 3; slot >= 0; slot--) begin
        reload = new(2'(slot), rng_test.next128(), 0);
        reload.key_id = add_key(reload.key);
        reloads.push_back(reload);
        key_queue.push_back(reload);
      end
      core_reset();
      wait_key(job);
      if (job.word_core_cycle[3] != fourth_cycle)
        bench_fault($sformatf("fourth key word taken in core cycle %0d, not %0d", job.word_core_cycle[3], fourth_cycle));
      foreach (reloads[i])
        wait_key(reloads[i]);
      $display("core reset %0d cycles after the fourth key word: every slot reloaded %0d cycles after it ended",
               offset, reloads[$].end_core_cycle - core_release_cycle);
      read_every_slot(86, offset);
      wait_idle();
    end
  endtask

  task automatic test_reset_key();
    bit [33:0] lines [$];
    Pass       p;
    KeyJob     job;
    KeyJob     next;
    int        length;
    int        step;
    int        start;

    // Power-up with both resets at their minimum lengths, asserted before the first edge of
    // either clock, and the first key_clk edge after the core reset has ended. This passes from a
    // zero start state and is here for gate-level simulation, whose random start state can hold the
    // key request high and its acknowledge low.
    #(period_ns * 0.2);
    fork
      core_reset();
      key_reset();
    join
    check_ready_rise("power-up");
    check_slots_unloaded("power-up", 89, 0);

    // Back to 5 ns between a falling and a rising edge, which keeps the rising edges on their grid
    @(negedge key_clk);
    #(1.0);
    key_period_ns = KEY_PERIOD_NS;
    repeat (2) @(posedge key_clk);

    bring_up();
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());
    load_key(2'd2, rng_test.next128());
    load_key(2'd3, rng_test.next128());
    clean_key_load(2'd1, length);
    $display("key handshake takes %0d key_clk cycles", length);

    // Key reset in each cycle of the handshake, traffic on both slots throughout, and every slot
    // read after the next load
    background_on = 1;
    fork
      background_reads(2'd0, 2'd1);
    join_none
    lines_of(80, 0, 24, lines);
    write_pass(80, 2'd0, lines, p, 0);
    step = 1;
    void'($value$plusargs("sweep_step=%d", step));
    for (int offset = 0; offset <= length + 1; offset += step) begin
      start_key_load(2'd1, job);
      #(KEY_PERIOD_NS * offset + 0.3 + 4.4 * real'(rng_test.range(0, 100)) / 100.0);
      next = new(2'd1, rng_test.next128(), 0);
      next.key_id = add_key(next.key);
      fork
        key_reset();
        begin
          #(1.0);
          key_queue.push_back(next);
        end
      join
      wait_key(next);
      if (next.first_word_cycle < key_release_cycle)
        fail("key word taken before key_rst_n ended");
      $display("offset %0d: first key word after the reset taken %0d key_clk cycles after it ended",
               offset, next.first_word_cycle - key_release_cycle);
      read_every_slot(86, offset);
    end
    background_on = 0;
    wait_idle();
    if (p != null)
      wait_closed(p);
    read_pass(80, 2'd0, lines, p);
    expect_outcome(p, 0, "pass through the key resets");
    pass_pair(81, 2'd1, 4, 0, "pass on the reloaded slot");

    // Key reset in the key cycle after the fourth word of a load into slots 1 to 3. The core copies
    // a key two to three core cycles after its fourth word, before the next edge of a 5 ns key_clk,
    // so this step runs key_clk at 2 ns to let the reset's first edge come ahead of the copy.
    key_period_ns = FAST_KEY_PERIOD_NS;
    for (int slot = 1; slot < 4; slot++) begin
      job = new(2'(slot), rng_test.next128(), 0);
      job.key_id = add_key(job.key);
      key_queue.push_back(job);
      start = cycle;
      while (job.words < 4 && cycle - start < 1000)
        @(negedge key_clk);
      if (job.words < 4) begin
        fatal($sformatf("key load of slot %0d not taken at %0.1f ns", slot, key_period_ns));
        return;
      end
      key_reset();
      start = cycle;
      while (key_load_ready !== 1'b1 && cycle - start < 3000)
        @(posedge key_clk);
      if (key_load_ready !== 1'b1)
        fail($sformatf("key_load_ready still low %0d core cycles after a key reset", cycle - start));
      read_every_slot(87, slot);
    end
    key_period_ns = KEY_PERIOD_NS;
  endtask

  task automatic test_reset_both();
    bit [33:0] lines [$];
    Pass       p;
    KeyJob     job;
    KeyJob     next;
    int        length;
    int        step;
    int        start;
    real       lag;
    real       phases [3] = '{0.3, 7.0, 14.0};
    string     what;

    // No reset at first: the design runs from whatever state it starts in
    wait_cycles(20);
    fork
      core_reset();
      key_reset();
      begin
        #(period_ns * 2);
        hold_accesses(2'd1);
      end
    join
    check_held_accesses();
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());
    clean_key_load(2'd0, length);
    pass_pair(80, 2'd1, 4, 0, "pass after power-up");

    // Both resets in each cycle of a key handshake, traffic in flight
    step = 1;
    void'($value$plusargs("sweep_step=%d", step));
    for (int offset = 0; offset <= length + 1; offset += step) begin
      background_on = 1;
      fork
        background_reads(2'd1, 2'd1, 12);
      join_none
      start_key_load(2'd0, job);
      #(KEY_PERIOD_NS * offset + 0.3 + 4.4 * real'(rng_test.range(0, 100)) / 100.0);
      background_on = 0;
      next = new(2'd0, rng_test.next128(), 0);
      next.key_id = add_key(next.key);
      lag = KEY_PERIOD_NS * KEY_RESET_CYCLES - period_ns * CORE_RESET_CYCLES;
      if (lag < 0.0 || offset % 2 == 0)
        lag = 0.0;
      fork
        // Asserted together on even offsets, released together on odd ones
        begin
          #(lag);
          core_reset();
        end
        key_reset();
        begin
          #(period_ns * 2);
          hold_accesses(2'd1);
          key_queue.push_back(next);
        end
      join
      check_held_accesses();
      wait_key(next);
      load_key(2'd1, rng_test.next128());
      issue(line_read(81, 2'd0, line_of(81, offset)));
      issue(line_read(81, 2'd1, line_of(81, offset + 1)));
      wait_idle();
    end
    pass_pair(82, 2'd0, 4, 0, "pass after the handshake sweep");

    // Both resets 0.3, 7 and 14 ns after the fourth word of a load, with key_clk at 50 MHz. In the
    // first two the core reset ends before the key reset's first edge clears the request.
    wait_idle();
    key_period_ns = SLOW_KEY_PERIOD_NS;
    repeat (2) @(posedge key_clk);
    foreach (phases[i]) begin
      job = new(2'd2, rng_test.next128(), 0);
      job.key_id = add_key(job.key);
      key_queue.push_back(job);
      start = cycle;
      do begin
        @(posedge key_clk);
        #(phases[i]);
      end while (job.words < 4 && cycle - start < 2000);
      if (job.words < 4) begin
        fatal($sformatf("key load of slot 2 not taken at %0.1f ns", key_period_ns));
        return;
      end
      fork
        core_reset();
        key_reset();
      join
      what = $sformatf("resets %0.1f ns after the fourth key word", phases[i]);
      check_ready_rise(what);
      check_slots_unloaded(what, 89, i);
    end
    key_period_ns = KEY_PERIOD_NS;
    repeat (2) @(posedge key_clk);
  endtask

  // RANDOM MIX

  int tensor_lines [512];

  task automatic random_agent(int agent, int actions);
    bit [33:0] lines [$];
    Pass       p;
    Txn        cfg;
    Txn        t;
    int        tensor;
    int        count;
    int        choice;
    bit [1:0]  slot;
    bit        poison;
    bit        open;

    for (int action = 0; action < actions; action++) begin
      tensor = 100 + 10 * agent + rng_test.range(0, 7);
      slot = 2'(rng_test.range(0, 1));
      choice = rng_test.range(0, 9);
      if (choice <= 4) begin
        // Write pass, some lines with partial strobes or one reused ID, then perhaps a read pass
        count = rng_test.range(1, 10);
        lines_of(tensor, 0, count, lines);
        cfg = packet(tensor, slot, 2'd0, count);
        issue(cfg);
        foreach (lines[i]) begin
          t = line_write(tensor, 2'(rng_test.range(0, 1)), lines[i]);
          if (rng_test.chance(5))
            t.wstrb[rng_test.range(0, 3)] = 16'h7fff;
          if (choice == 4) begin
            t.fixed_id = 1;
            t.id = 8'(200 + agent);
          end
          issue(t);
        end
        wait_taken(cfg);
        if (cfg.pass != null) begin
          wait_closed(cfg.pass);
          tensor_lines[tensor] = count;
        end
        if (rng_test.chance(70) && tensor_lines[tensor] > 0) begin
          lines_of(tensor, 0, tensor_lines[tensor], lines);
          if (rng_test.chance(15))
            tamper_line(lines[rng_test.range(0, lines.size() - 1)], rng_test.range(0, 511));
          else if (rng_test.chance(15) && lines.size() > 1)
            swap_lines(lines[0], lines[lines.size() - 1]);
          lines.shuffle();
          read_pass(tensor, slot, lines, p);
        end
      end else if (choice <= 6) begin
        // Reads outside any pass
        for (int index = 0; index < rng_test.range(1, 6); index++)
          issue(line_read(tensor, 2'(rng_test.range(0, 2)), line_of(tensor, rng_test.range(0, 15))));
      end else if (choice == 7) begin
        // A malformed request or a refused packet
        case (rng_test.range(0, 3))
          0: begin
               t = line_read(tensor, slot, line_of(tensor, 0));
               t.addr[5:0] = 6'h30;
               issue(t);
             end
          1: begin
               t = line_write(tensor, slot, line_of(tensor, 1));
               issue(t);
             end
          2: issue(packet(tensor, slot, 2'd3, 2));
          default: issue(line_read(tensor, 2'd3, line_of(tensor, 2)));
        endcase
      end else begin
        query(tensor, poison, open);
        if (open)
          fail($sformatf("tensor %0d open with no pass running", tensor));
      end
      wait_cycles(rng_test.range(0, 20));
    end
  endtask

  task automatic test_random();
    bring_up();
    for (int tensor = 0; tensor < 512; tensor++)
      tensor_lines[tensor] = 0;
    load_key(2'd0, rng_test.next128());
    load_key(2'd1, rng_test.next128());
    load_key(2'd2, rng_test.next128());

    mc_latency_min = rng_test.range(0, 10);
    mc_latency_max = mc_latency_min + rng_test.range(0, 50);
    mc_b_latency_max = rng_test.range(1, 30);
    mc_ready_percent = rng_test.range(50, 100);
    mc_valid_percent = rng_test.range(60, 100);
    mc_reorder = rng_test.chance(70);
    mc_interleave = rng_test.chance(30);
    noc_ready_percent = rng_test.range(60, 100);
    w_valid_percent = rng_test.range(60, 100);
    query_ready_percent = rng_test.range(50, 100);
    $display("controller latency %0d to %0d, ready %0d%%, valid %0d%%, reorder %0d, interleave %0d; NoC ready %0d%%",
             mc_latency_min, mc_latency_max, mc_ready_percent, mc_valid_percent, mc_reorder, mc_interleave, noc_ready_percent);

    fork
      random_agent(0, 8);
      random_agent(1, 8);
      random_agent(2, 8);
      begin
        wait_cycles(rng_test.range(200, 800));
        load_key(2'd2, rng_test.next128());
      end
    join
  endtask

  // RUN
  // Each test runs in a process of its own, started once the checks that every run makes are
  // done. With every test in one process, each shared step was written out again at every call
  // into one function of the compiled bench, which took most of a bench build to compile.

  bit test_started = 0;
  bit test_ended = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "reset_core")
      watchdog = RESET_CORE_WATCHDOG;
    void'($value$plusargs("watchdog=%d", watchdog));
    rng_test = new(64'(seed) * 3 + 1);
    rng_noc  = new(64'(seed) * 3 + 2);
    rng_mc   = new(64'(seed) * 3 + 3);
    check_cryptography();
    if (test_name inside {"workload", "latency", "passes", "ordering", "controller", "malformed",
                          "keys", "poison", "reset_core", "reset_key", "reset_both", "random"}) begin
      test_started = 1;
      wait (test_ended);
    end else begin
      fail($sformatf("no test named %s", test_name));
    end
    finish_run();
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "passes") begin
      test_passes();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ordering") begin
      test_ordering();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "controller") begin
      test_controller();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "malformed") begin
      test_malformed();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "keys") begin
      test_keys();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "poison") begin
      test_poison();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_key") begin
      test_reset_key();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_ended = 1;
    end
  end

endmodule
