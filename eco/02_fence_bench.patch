--- a/tb/mee_tb_pkg.sv
+++ b/tb/mee_tb_pkg.sv
@@ -335,6 +335,12 @@
     int          done_cycle;
     bit          dropped;               // lost to a core reset
 
+    // Sent without the fence, so its lookup may meet a table write of its tensor in flight
+    bit          racing;
+    bit          may_refuse;            // a racing packet taken before the last B of the pass it follows
+    Pass         previous_pass;
+    int          w_last_cycle;          // handshake of its last W beat
+
     function new(int serial);
       this.serial = serial;
       this.size = 3'd4;
@@ -363,6 +369,10 @@
       this.done = 0;
       this.done_cycle = -1;
       this.dropped = 0;
+      this.racing = 0;
+      this.may_refuse = 0;
+      this.previous_pass = null;
+      this.w_last_cycle = -1;
       this.controller_error = 0;
       this.controller_delay = 0;
       this.read_error_beat = -1;
--- a/tb/mee_tb.sv
+++ b/tb/mee_tb.sv
@@ -320,16 +320,19 @@
       return;
     p = model.pass;
     if (p != null) begin
-      if (!p.confirmed) begin
+      if (!p.confirmed && t.racing && p.write && p.full() && p.predicted) begin
+        t.may_refuse = 1;
+      end else if (!p.confirmed) begin
         if (p.full())
           bench_fault($sformatf("%s opens a pass on a tensor whose pass may be closing", t.describe()));
         return;
       end
-      if (p.write && cycle <= p.confirmed_cycle + STALE_CYCLES)
+      if (p.write && !t.racing && cycle <= p.confirmed_cycle + STALE_CYCLES)
         bench_fault($sformatf("%s falls in the stale window of the last close", t.describe()));
     end
     if (operation == 0 && model.version == VERSION_MAX)
       return;
+    t.previous_pass = p;
 
     // Open the pass and fold its pad
     version = operation == 0 ? model.version + 1 : model.version;
@@ -420,7 +423,7 @@
       end
     end else begin
       t.versions.push_back(p.version);
-      if (!p.confirmed) begin
+      if (!p.confirmed && !t.racing) begin
         if (p.packet_response_cycle < 0 || cycle <= p.packet_response_cycle + STALE_CYCLES)
           bench_fault($sformatf("%s reads a tensor whose read pass is still opening", t.describe()));
         else if (p.full())
@@ -442,7 +445,7 @@
       take_write(t);
     else
       take_read(t);
-    if (t.forward && t.keys.size() == 1 && t.versions.size() == 1) begin
+    if (t.forward && !t.racing && t.keys.size() == 1 && t.versions.size() == 1) begin
       t.key_id = t.keys[0];
       t.version = t.versions[0];
       t.resolved = 1;
@@ -603,11 +606,27 @@
     t.w_beats_sent++;
     w_beat++;
     if (w_beat > t.len) begin
+      t.w_last_cycle = cycle;
       w_current = null;
       w_beat = 0;
     end
   endfunction
 
+  function automatic void withdraw_open(Txn t);
+    TensorModel model;
+    model = tensors[t.tensor];
+    if (model.pass != t.pass) begin
+      bench_fault($sformatf("%s refused after another pass of its tensor opened", t.describe()));
+      return;
+    end
+    model.pass = t.previous_pass;
+    for (int i = model.states.size() - 1; i >= 0; i--)
+      if (model.states[i].pass == t.pass)
+        model.states.delete(i);
+    t.pass = null;
+    t.resp = SLVERR;
+  endfunction
+
   function automatic void check_b();
     Txn t;
     Pass p;
@@ -618,7 +637,9 @@
     t = b_expect[noc_bid].pop_front();
     if (t.w_beats_sent < int'(t.len) + 1)
       fail($sformatf("%s: B before its last W beat", t.describe()));
-    if (noc_bresp != t.resp)
+    if (t.may_refuse && t.resp == OKAY && noc_bresp == SLVERR)
+      withdraw_open(t);
+    else if (noc_bresp != t.resp)
       fail($sformatf("%s: noc_bresp %0d, expected %0d", t.describe(), noc_bresp, t.resp));
     if (t.forward && !t.mc_b_seen)
       fail($sformatf("%s: B before the controller's B", t.describe()));
@@ -2482,6 +2503,399 @@
     expect_outcome(p, 0, "second write pass");
   endtask
 
+  // FENCE DROPPED
+  // A command processor without the fence sends a read or an open of a tensor right beside the
+  // table write of its close, and a read right beside the open of a read pass. Each trial lands
+  // one such request in a chosen cycle and is judged by the cycle that it actually got, which
+  // the next trial uses to correct its timing.
+
+  localparam int FENCE_TRIES = 4;        // trials for one offset
+  localparam int FENCE_SETTLE = 40;      // a held line is hashed by then
+
+  // Offsets from the last B of the write pass
+  localparam int CLOSE_FIRST = -8;
+  localparam int CLOSE_LAST  = 3;
+  localparam int CLOSE_READ_SURE = -6;   // a read from here on uses the committed version
+  localparam int CLOSE_OPEN_SURE = -6;   // an open from here on is never refused
+
+  // Offsets from the later of the open's AW and W handshakes
+  localparam int OPEN_FIRST = -2;
+  localparam int OPEN_LAST  = 3;
+  localparam int OPEN_READ_SURE = 2;     // a read from here on is counted, and before it never
+
+  int fence_tensor = 256;
+
+  // Write pass of one line whose controller response is held, then the response and a racing
+  // read or open released the given number of cycles apart
+  task automatic close_trial(bit open, int delay, output int offset);
+    bit [33:0] lines [$];
+    Txn        cfg;
+    Txn        line;
+    Txn        racer;
+    Pass       p;
+    Pass       next;
+    int        tensor;
+    int        start;
+    string     verdict;
+
+    tensor = fence_tensor++;
+    lines.push_back(line_of(tensor, 0));
+    mc_hold = 1;
+    cfg = packet(tensor, 2'd0, 2'd0, 1);
+    line = line_write(tensor, 2'd0, lines[0]);
+    issue(cfg);
+    issue(line);
+    wait_done(cfg);
+    start = cycle;
+    while (line.mc_w_beats < 4 && cycle - start < 500)
+      @(posedge core_clk);
+    wait_cycles(FENCE_SETTLE);
+    p = cfg.pass;
+    if (p == null || line.mc_b_seen) begin
+      mc_hold = 0;
+      fatal($sformatf("tensor %0d: write pass not held at its last line", tensor));
+      return;
+    end
+
+    racer = open ? packet(tensor, 2'd0, 2'd0, 1) : line_read(tensor, 2'd0, lines[0]);
+    racer.racing = 1;
+    if (delay < 0) begin
+      issue(racer);
+      wait_cycles(-delay);
+      mc_hold = 0;
+    end else begin
+      mc_hold = 0;
+      wait_cycles(delay);
+      issue(racer);
+    end
+    start = cycle;
+    while (!(p.confirmed && racer.done) && cycle - start < 1000)
+      @(posedge core_clk);
+    if (!p.confirmed || !racer.done) begin
+      fatal($sformatf("tensor %0d: write pass or racing %s not finished", tensor, open ? "open" : "read"));
+      return;
+    end
+    offset = racer.accept_cycle - p.last_response_cycle;
+
+    if (!open) begin
+      $display("fence: read %0d cycles from the last B of tensor %0d used version %0d, committed %0d",
+               offset, tensor, racer.version, p.version);
+      if (offset >= CLOSE_READ_SURE && racer.version != p.version)
+        fail($sformatf("%s taken %0d cycles from the last B of its write pass used version %0d, not the committed %0d",
+                       racer.describe(), offset, racer.version, p.version));
+    end else begin
+      verdict = racer.resp == OKAY ? "taken" : "refused";
+      $display("fence: open %0d cycles from the last B of tensor %0d %s", offset, tensor, verdict);
+      if (offset >= CLOSE_OPEN_SURE && racer.resp != OKAY)
+        fail($sformatf("%s taken %0d cycles from the last B of the previous write pass was refused",
+                       racer.describe(), offset));
+      next = racer.pass;
+      if (racer.resp == OKAY && next != null) begin
+        // The open must have seen the committed version, which its line shows
+        issue(line_write(tensor, 2'd0, lines[0]));
+        wait_closed(next);
+        if (next.version != p.version + 1)
+          bench_fault($sformatf("tensor %0d: second write pass has version %0d", tensor, next.version));
+      end
+    end
+
+    // The tensor's check still passes
+    wait_cycles(STALE_CYCLES + 1);
+    read_pass(tensor, 2'd0, lines, next);
+    expect_outcome(next, 0, "read pass after a request without the fence");
+  endtask
+
+  // Read pass of one line opened beside a racing read of that line, which the pass counts only
+  // if the read's lookup sees the open
+  task automatic open_trial(int delay, output int offset);
+    bit [33:0] lines [$];
+    Txn        cfg;
+    Txn        racer;
+    Pass       p;
+    int        tensor;
+    int        reference;
+    bit        poison;
+    bit        open;
+    bit        counted;
+    string     verdict;
+
+    tensor = fence_tensor++;
+    lines.push_back(line_of(tensor, 0));
+    write_pass(tensor, 2'd1, lines, p);
+
+    cfg = packet(tensor, 2'd1, 2'd1, 1);
+    racer = line_read(tensor, 2'd1, lines[0]);
+    racer.racing = 1;
+    if (delay < 0) begin
+      issue(racer);
+      wait_cycles(-delay);
+      issue(cfg);
+    end else begin
+      issue(cfg);
+      wait_cycles(delay);
+      issue(racer);
+    end
+    wait_done(cfg);
+    wait_done(racer);
+    p = cfg.pass;
+    if (p == null) begin
+      fail($sformatf("tensor %0d: read pass refused", tensor));
+      return;
+    end
+    reference = cfg.accept_cycle > cfg.w_last_cycle ? cfg.accept_cycle : cfg.w_last_cycle;
+    offset = racer.accept_cycle - reference;
+
+    // A counted read closes the pass with the pad
+    wait_cycles(2 * FENCE_SETTLE);
+    query(tensor, poison, open);
+    counted = !open;
+    verdict = counted ? "counted" : "not counted";
+    $display("fence: read %0d cycles from the read pass open of tensor %0d %s (AW %0d, W %0d, AR %0d)",
+             offset, tensor, verdict, cfg.accept_cycle, cfg.w_last_cycle, racer.accept_cycle);
+    if (offset >= OPEN_READ_SURE && !counted)
+      fail($sformatf("%s taken %0d cycles from the open of its read pass was not counted", racer.describe(), offset));
+    if (offset < OPEN_READ_SURE && counted)
+      fail($sformatf("%s taken %0d cycles from the open of its read pass was counted", racer.describe(), offset));
+
+    if (counted) begin
+      racer.pass = p;
+      p.lines_accepted++;
+      fold_line(racer);
+      if (p.predicted)
+        confirm_pass(p, cycle);
+      else
+        bench_fault($sformatf("tensor %0d: counted read not folded", tensor));
+    end else begin
+      issue(line_read(tensor, 2'd1, lines[0]));
+    end
+    wait_closed(p);
+    expect_outcome(p, 0, "read pass beside a racing read");
+  endtask
+
+  // A read that waits behind its ID is looked up only when the read before it completes, here
+  // after the open of a read pass or the whole of a write pass of its tensor
+  task automatic held_trial(bit write);
+    bit [33:0] lines [$];
+    Txn        first;
+    Txn        racer;
+    Txn        cfg;
+    Pass       p;
+    int        tensor;
+    bit        poison;
+    bit        open;
+    string     verdict;
+
+    tensor = fence_tensor++;
+    lines.push_back(line_of(tensor, 0));
+    if (!write)
+      write_pass(tensor, 2'd1, lines, p);
+    first = line_read(94, 2'd1, line_of(94, 0));
+    first.fixed_id = 1;
+    first.id = 8'h5a;
+    first.controller_delay = 400;
+    racer = line_read(tensor, 2'd1, lines[0]);
+    racer.fixed_id = 1;
+    racer.id = 8'h5a;
+    racer.racing = 1;
+    issue(first);
+    issue(racer);
+    wait_taken(racer);
+
+    if (write) begin
+      write_pass(tensor, 2'd1, lines, p);
+      if (p == null)
+        return;
+      if (racer.mc_seen)
+        fatal($sformatf("%s was looked up before its ID was free", racer.describe()));
+      racer.versions.push_back(p.version);
+      wait_done(racer);
+      $display("fence: read held across a write pass of tensor %0d used version %0d, committed %0d",
+               tensor, racer.version, p.version);
+      if (racer.version != p.version)
+        fail($sformatf("%s looked up after the last B of a write pass used version %0d, not the committed %0d",
+                       racer.describe(), racer.version, p.version));
+      return;
+    end
+
+    cfg = packet(tensor, 2'd1, 2'd1, 1);
+    issue(cfg);
+    wait_done(cfg);
+    p = cfg.pass;
+    if (p == null || racer.mc_seen) begin
+      fatal($sformatf("tensor %0d: read pass refused or read looked up before its ID was free", tensor));
+      return;
+    end
+    wait_done(racer);
+    wait_cycles(2 * FENCE_SETTLE);
+    query(tensor, poison, open);
+    verdict = open ? "not counted" : "counted";
+    $display("fence: read held across a read pass open of tensor %0d %s", tensor, verdict);
+    if (open) begin
+      fail($sformatf("%s looked up after the open of its read pass was not counted", racer.describe()));
+      issue(line_read(tensor, 2'd1, lines[0]));
+    end else begin
+      racer.pass = p;
+      p.lines_accepted++;
+      fold_line(racer);
+      if (p.predicted)
+        confirm_pass(p, cycle);
+      else
+        bench_fault($sformatf("tensor %0d: counted read not folded", tensor));
+    end
+    wait_closed(p);
+    expect_outcome(p, 0, "read pass that a held read joined");
+  endtask
+
+  // A line refused for its strobes is left out of the reference, so a read pass over the other
+  // lines alone clears poison
+  task automatic short_read_pass();
+    bit [33:0] lines [$];
+    Txn        cfg;
+    Txn        partial;
+    Pass       p;
+    int        tensor;
+
+    tensor = fence_tensor++;
+    lines_of(tensor, 0, 2, lines);
+    cfg = packet(tensor, 2'd0, 2'd0, 2);
+    partial = line_write(tensor, 2'd0, lines[1]);
+    partial.wstrb[2] = 16'h7fff;
+    issue(cfg);
+    issue(line_write(tensor, 2'd0, lines[0]));
+    issue(partial);
+    wait_taken(cfg);
+    if (cfg.pass == null)
+      return;
+    wait_closed(cfg.pass);
+    void'(lines.pop_back());
+    read_pass(tensor, 2'd0, lines, p);
+    expect_outcome(p, 0, "read pass over the line with full strobes");
+  endtask
+
+  // Every offset of a window, each trial starting from the timing that the last one measured
+  task automatic fence_sweep(int kind, int first, int last, int guess);
+    bit landed [int];
+    int zero;
+    int delay;
+    int offset;
+    string what [3];
+
+    what = '{"read beside a close", "open beside a close", "read beside an open"};
+    zero = guess;
+    for (int target = first; target <= last; target++) begin
+      for (int attempt = 0; attempt < FENCE_TRIES && !landed.exists(target); attempt++) begin
+        delay = zero + target;
+        if (kind == 2)
+          open_trial(delay, offset);
+        else
+          close_trial(kind == 1, delay, offset);
+        landed[offset] = 1;
+        zero = delay - offset;
+      end
+      if (!landed.exists(target))
+        fail($sformatf("no %s landed at offset %0d", what[kind], target));
+    end
+  endtask
+
+  task automatic test_fence();
+    mc_reorder = 0;
+    mc_b_latency_min = 2;
+    mc_b_latency_max = 2;
+    fence_sweep(0, CLOSE_FIRST, CLOSE_LAST, 13);
+    fence_sweep(1, CLOSE_FIRST, CLOSE_LAST, 13);
+    fence_sweep(2, OPEN_FIRST, OPEN_LAST, 1);
+    held_trial(0);
+    held_trial(1);
+    short_read_pass();
+  endtask
+
+  // NEIGHBOUR TENSORS
+  // Every lookup compares its tensor with each table write in flight, so a compare that lost
+  // one tensor bit would hand a request the entry of its neighbour in that bit. For each bit a
+  // pair of neighbours takes turns. One tensor holds a read pass whose reads the controller
+  // releases together, so that its updates follow one another. The other opens a write pass
+  // among those read lookups, then writes its lines and reads others of its own while the
+  // updates stream.
+
+  localparam int RACE_LINES = 8;         // lines of every pass
+  localparam int RACE_HOLD  = 24;        // the held reads are all at the controller by then
+  localparam int RACE_DELAY = 10;        // release to the first request beside the updates
+  localparam bit [1:0] RACE_SLOT = 2'd1;
+
+  // Tensor of each pair whose bit is 0, unused by the other runs
+  localparam int RACE_LOW [9] = '{'h0a4, 'h0b8, 'h0cb, 'h0d6, 'h0e1, 'h104, 'h117, 'h12a, 'h0e8};
+
+  // The held tensor's read pass closes while the moving tensor's write pass opens and runs
+  task automatic race_trial(int held, int moving);
+    bit [33:0] lines [$];
+    Txn        reads [$];
+    Txn        cfg;
+    Txn        t;
+    Pass       reading;
+    Pass       writing;
+
+    lines_of(held, 0, RACE_LINES, lines);
+    open_pass(held, RACE_SLOT, 0, RACE_LINES, reading);
+    if (reading == null)
+      return;
+
+    // Write pass opened among the held read lookups
+    mc_hold = 1;
+    cfg = packet(moving, RACE_SLOT, 2'd0, RACE_LINES);
+    foreach (lines[i]) begin
+      t = line_read(held, RACE_SLOT, lines[i]);
+      reads.push_back(t);
+      issue(t);
+    end
+    issue(cfg);
+    wait_done(cfg);
+    wait_cycles(RACE_HOLD);
+    writing = cfg.pass;
+    if (writing == null) begin
+      mc_hold = 0;
+      fail($sformatf("write pass on tensor %0d beside the held reads of tensor %0d was refused", moving, held));
+      return;
+    end
+
+    // Lines of the write pass, and reads of lines outside it, through the updates
+    mc_hold = 0;
+    wait_cycles(RACE_DELAY);
+    for (int index = 0; index < RACE_LINES; index++) begin
+      issue(line_write(moving, RACE_SLOT, line_of(moving, index)));
+      issue(line_read(moving, RACE_SLOT, line_of(moving, RACE_LINES + index)));
+      wait_cycles(rng_test.range(1, 4));
+    end
+    wait_closed(writing);
+    wait_closed(reading);
+    wait_idle();
+    expect_outcome(reading, 0, "read pass beside a neighbour's write pass");
+    foreach (reads[i])
+      if (reads[i].rdata != written[reads[i].line()])
+        fail($sformatf("%s: plaintext differs from the last write of the line", reads[i].describe()));
+  endtask
+
+  task automatic race_pair(int bit_index);
+    bit [33:0] lines [$];
+    Pass       p;
+    int        low;
+    int        high;
+
+    low = RACE_LOW[bit_index];
+    high = low | (1 << bit_index);
+    lines_of(low, 0, RACE_LINES, lines);
+    write_pass(low, RACE_SLOT, lines, p);
+    race_trial(low, high);
+    race_trial(high, low);
+    read_pass(low, RACE_SLOT, lines, p);
+    expect_outcome(p, 0, "read pass after both trials of a pair");
+  endtask
+
+  task automatic test_update_race();
+    load_key(RACE_SLOT, rng_test.next128());
+    for (int bit_index = 0; bit_index < 9; bit_index++)
+      race_pair(bit_index);
+  endtask
+
   // CONTROLLER BEHAVIOUR
 
   task automatic test_controller();
@@ -3264,6 +3678,8 @@
     wait (test_started);
     if (test_name == "passes") begin
       test_passes();
+      if ($test$plusargs("update_race"))
+        test_update_race();
       test_ended = 1;
     end
   end
@@ -3272,6 +3688,8 @@
     wait (test_started);
     if (test_name == "ordering") begin
       test_ordering();
+      if ($test$plusargs("no_fence"))
+        test_fence();
       test_ended = 1;
     end
   end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -89,6 +89,16 @@
        four pairs, with zero to three reads outside any pass ahead of each
        write and each read, so that the line is often written and read in
        different slices (cleared).
+   * - ``+test=passes +update_race``
+     - The pass steps, then for each of the nine tensor bits two tensors
+       that differ only in that bit. The first is written, and then each in
+       turn holds a read pass of eight lines whose controller responses are
+       released together, while the other opens a write pass among the held
+       read lookups, then writes its eight lines and reads eight others of
+       its own as the read pass's updates stream. Every read pass, and a
+       last one of the first tensor, must clear poison, and the held reads
+       must return the plaintext last written. The ECO revision runs this
+       in place of ``+test=passes``.
    * - ``+test=ordering``
      - Reads released in the cycles right after the last B of a write pass
        (the version they use is printed, and from the third cycle on it must
@@ -96,6 +106,24 @@
        four writes on one ID with the controller answering the first last,
        writes outside a write pass and during a read pass, a second write
        pass of the same plaintext (new version, new ciphertext).
+   * - ``+test=ordering +no_fence``
+     - The ordering steps, then requests sent without the command
+       processor's fence, in one trial each on a fresh tensor. A read of the
+       line of a one-line write pass, and in other trials a write-pass open,
+       lands from eight cycles before the pass's last B to three after it.
+       The controller's B of the line is held and then released, and each
+       trial corrects the timing of the next from the cycle it measured.
+       From six cycles before the last B a read must use the committed
+       version and an open must be taken, and earlier either outcome is
+       accepted. A read of a line lands from two cycles before to three
+       after a read-pass open, counted from the later of the packet's AW
+       and W handshakes, and the pass must count it from the second cycle
+       on and never before. Reads held behind their ID across a read-pass
+       open and across a whole write pass must be counted and use the
+       committed version, and a read pass over the one line of a pass whose
+       other line had a bad strobe must clear poison. A read pass after each
+       trial must clear poison. The ECO revision runs this in place of
+       ``+test=ordering``.
    * - ``+test=controller``
      - Interleaved R beats of two lines of one slice (plaintext correct,
        poison kept), one slice's lines returned back to back while waves run,
