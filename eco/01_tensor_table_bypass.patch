--- a/rtl/top/mee.sv
+++ b/rtl/top/mee.sv
@@ -186,6 +186,9 @@
   logic [1:0]  lookup_free;
   logic [1:0]  lookup_valid;
   logic [1:0][8:0] lookup_tensor;
+  logic [1:0]  lookup_from_aw;
+  logic [8:0]  lookup_aw_tensor;
+  logic [8:0]  lookup_ar_tensor;
   logic        capture_valid;
   logic        capture_bank;
   logic [63:0] entry;
@@ -220,6 +223,9 @@
     .lookup_free        (lookup_free),
     .lookup_valid       (lookup_valid),
     .lookup_tensor      (lookup_tensor),
+    .lookup_from_aw     (lookup_from_aw),
+    .lookup_aw_tensor   (lookup_aw_tensor),
+    .lookup_ar_tensor   (lookup_ar_tensor),
     .capture_valid      (capture_valid),
     .capture_bank       (capture_bank),
     .entry              (entry),
@@ -392,6 +398,9 @@
     .lookup_free        (lookup_free),
     .lookup_valid       (lookup_valid),
     .lookup_tensor      (lookup_tensor),
+    .lookup_from_aw     (lookup_from_aw),
+    .lookup_aw_tensor   (lookup_aw_tensor),
+    .lookup_ar_tensor   (lookup_ar_tensor),
     .capture_valid      (capture_valid),
     .capture_bank       (capture_bank),
     .entry              (entry),
--- a/rtl/top/mee_request_unit.sv
+++ b/rtl/top/mee_request_unit.sv
@@ -39,6 +39,9 @@
   input  logic [1:0]        lookup_free,
   output logic [1:0]        lookup_valid,      // per bank
   output logic [1:0][8:0]   lookup_tensor,
+  output logic [1:0]        lookup_from_aw,    // per bank, the AW request's tensor is read
+  output logic [8:0]        lookup_aw_tensor,
+  output logic [8:0]        lookup_ar_tensor,
   output logic              capture_valid,     // table data of stage 2 is needed
   output logic              capture_bank,
   input  logic [63:0]       entry,
@@ -257,10 +260,14 @@
   always_comb begin
     for (int bank = 0; bank < 2; bank++) begin
       lookup_valid[bank] = (bank_for_aw & (aw_tensor[0] == 1'(bank))) | (bank_for_ar & (ar_tensor[0] == 1'(bank)));
-      lookup_tensor[bank] = (bank_for_aw & (aw_tensor[0] == 1'(bank))) ? aw_tensor : ar_tensor;
+      lookup_from_aw[bank] = bank_for_aw & (aw_tensor[0] == 1'(bank));
+      lookup_tensor[bank] = lookup_from_aw[bank] ? aw_tensor : ar_tensor;
     end
   end
 
+  assign lookup_aw_tensor = aw_tensor;
+  assign lookup_ar_tensor = ar_tensor;
+
   // QUEUE ROOM
   // Requests in stages 2 and 3 push later, so they count against the room now.
   logic       stage2_from_aw;
@@ -408,9 +415,11 @@
   end
 
   // MISSED PASS CLOSES
-  // A lookup does not see integrity updates queued in its own read cycle or the next one. Of
-  // those only a write-pass close changes a write line's outcome, so such closes of the line's
-  // tensor are noted here and the line is then answered as outside a pass.
+  // Integrity updates queued in a lookup's own read cycle or the next one reach its table data
+  // register only through the table's bypass. Of those only a write-pass close changes a write
+  // line's outcome, so such closes of the line's tensor are also noted here, and the line is then
+  // answered as outside a pass. The bypass gives the same answer, and this check stays as it was
+  // in the base revision.
   logic       close_seen;
   logic [8:0] close_tensor;
   logic       stage2_closed;
--- a/rtl/top/mee_tensor_table.sv
+++ b/rtl/top/mee_tensor_table.sv
@@ -25,6 +25,9 @@
   output logic [1:0]  lookup_free,
   input  logic [1:0]  lookup_valid,           // per bank, read when the bank is free
   input  logic [1:0][8:0] lookup_tensor,
+  input  logic [1:0]  lookup_from_aw,         // per bank, lookup_tensor is the AW candidate
+  input  logic [8:0]  lookup_aw_tensor,
+  input  logic [8:0]  lookup_ar_tensor,
   input  logic        capture_valid,          // a lookup read in the previous cycle went ahead
   input  logic        capture_bank,
   output logic [63:0] entry,                  // table data register
@@ -60,6 +63,10 @@
   logic              update_forward;
   logic              poison_bank;
   logic [63:0]       lookup_data;
+  logic [1:0]        open_match;
+  logic [1:0]        update_match;
+  logic [1:0]        lookup_forward;        // per bank
+  logic [1:0]        lookup_update_forward; // per bank
   logic [63:0]       int_data;
   logic              entry_clk;
   logic              int_clk;
@@ -197,9 +204,60 @@
   end
 
   // TABLE DATA REGISTER
-  // A lookup takes the macro data as read and does not see a write queued after its read. The
-  // write registers stay beside this register so that a bypass can compare against them.
-  assign lookup_data = bank_rdata[capture_bank];
+  // A lookup reads the macro before the writes queued in its read cycle and later have landed.
+  // A pass open queued in the read cycle is in its write register when the data returns. An
+  // integrity update queued in the read cycle or in the next one is in the integrity unit's
+  // update register then. Both are forwarded as for the integrity read, the update first since
+  // it is the later write. Both banks may be read for a lookup in one cycle and only one lookup
+  // goes ahead, so the matches are registered per bank and the captured bank picks its own.
+  // The request unit chooses each bank's tensor late in the cycle, so both of its candidates
+  // are compared and the choice then picks a result. The write register's data is taken as
+  // the bank sees it, which is the value that the base netlist already carries to the macro;
+  // its line count for entry_open comes straight from the register, off the initialization's
+  // select.
+  logic open_aw;
+  logic open_ar;
+  logic update_aw;
+  logic update_ar;
+
+  assign open_aw = cfg_write_valid & (cfg_write_tensor == lookup_aw_tensor);
+  assign open_ar = cfg_write_valid & (cfg_write_tensor == lookup_ar_tensor);
+  assign update_aw = (int_update_valid & (int_update_tensor == lookup_aw_tensor))
+                   | (int_write_valid & (int_write_tensor == lookup_aw_tensor));
+  assign update_ar = (int_update_valid & (int_update_tensor == lookup_ar_tensor))
+                   | (int_write_valid & (int_write_tensor == lookup_ar_tensor));
+
+  always_comb begin
+    for (int bank = 0; bank < 2; bank++) begin
+      open_match[bank] = lookup_from_aw[bank] ? open_aw & (lookup_aw_tensor[0] == 1'(bank))
+                                              : open_ar & (lookup_ar_tensor[0] == 1'(bank));
+      update_match[bank] = lookup_from_aw[bank] ? update_aw & (lookup_aw_tensor[0] == 1'(bank))
+                                                : update_ar & (lookup_ar_tensor[0] == 1'(bank));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    lookup_forward <= open_match;
+    lookup_update_forward <= update_match;
+  end
+
+  // The macro data as the base selects it, and its line count test, stay nets of their own, so
+  // that the change can take both from the base's layout
+  (* keep *) logic [63:0] read_data;
+  (* keep *) logic        read_open;
+
+  assign read_data = bank_rdata[capture_bank];
+  assign read_open = read_data[15:2] != '0;
+
+  always_comb begin
+    if (lookup_update_forward[capture_bank]) begin
+      lookup_data = int_write_data;
+    end else if (lookup_forward[capture_bank]) begin
+      lookup_data = bank_wdata[capture_bank];
+    end else begin
+      lookup_data = read_data;
+    end
+  end
 
   mee_clock_gate u_entry_gate (
     .clk       (clk),
@@ -210,7 +268,13 @@
 
   always_ff @(posedge entry_clk) begin
     entry <= lookup_data;
-    entry_open <= lookup_data[15:2] != '0;
+    if (lookup_update_forward[capture_bank]) begin
+      entry_open <= int_write_data[15:2] != '0;
+    end else if (lookup_forward[capture_bank]) begin
+      entry_open <= write_data[capture_bank][15:2] != '0;
+    end else begin
+      entry_open <= read_open;
+    end
     entry_version_max <= &lookup_data[63:16];
   end
 
