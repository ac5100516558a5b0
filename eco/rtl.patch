Revision B0: invalidation flag per fill-buffer entry

--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -46,7 +46,7 @@
   input  logic        ev_squash_drop
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5453_00A0;
+  localparam logic [31:0] ID_VALUE = 32'h5453_00B0;
   localparam int COUNTERS = 10;
 
   // Core register numbers carried across the crossing
--- a/rtl/fill_buffer.sv
+++ b/rtl/fill_buffer.sv
@@ -39,6 +39,7 @@
   // Current generation and invalidation
   input  logic [7:0]        gen,
   input  inv_t              inv,
+  input  logic              inv_start,
 
   // Tracker allocation
   input  logic              track_free_any,
@@ -127,6 +128,7 @@
   // Per-entry terms
   logic [1:0]        entry_kill;
   logic [1:0]        entry_void;
+  logic [1:0]        inv_flag;
   logic [1:0]        rsp_send;
   logic [1:0]        write_drop;
   logic [1:0]        write_end;
@@ -238,13 +240,29 @@
   end
 
   // Drop terms of a waiting entry.
-  // A squash removes the entry. An older generation voids it, so it writes nothing
-  // and answers retry if it has not answered yet. An entry that was already waiting
-  // when an invalidation became active is never compared with it (the A0 erratum).
+  // A squash removes the entry. An older generation or the invalidation flag voids it,
+  // so it writes nothing and answers retry if it has not answered yet.
   always_comb begin
     for (int i = 0; i < 2; i++) begin
       entry_kill[i] = valid[i] && rob_squashed(squash1_valid, squash1_tag, rob_tag[i]);
-      entry_void[i] = entry_gen[i] != gen;
+      entry_void[i] = entry_gen[i] != gen || inv_flag[i];
+    end
+  end
+
+  // Flag the entries waiting when an invalidation starts.
+  // Only the VMID is compared, so a flag may drop a walk that the invalidation would
+  // have kept. Entries taken later passed the exact hand-off compare and stay clear.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      inv_flag <= '0;
+    end else begin
+      for (int i = 0; i < 2; i++) begin
+        if (take[i]) begin
+          inv_flag[i] <= 1'b0;
+        end else if (inv_start && valid[i] && (inv_all_vmids(inv.kind) || inv.vmid == vmid[i])) begin
+          inv_flag[i] <= 1'b1;
+        end
+      end
     end
   end
 
@@ -270,7 +288,7 @@
       logic [1:0]   send_status;
       pick = (rsp_send[older] && port[older] == p[0]) ? older : younger;
       send_status = status[pick];
-      if (send_status == STATUS_HIT && entry_void[pick]) begin
+      if ((send_status == STATUS_HIT && entry_void[pick]) || (send_status == STATUS_FAULT && inv_flag[pick])) begin
         send_status = STATUS_RETRY;
       end
       walk_rsp_valid[p] = rsp_send[pick] && port[pick] == p[0];
--- a/rtl/tlb_stage.sv
+++ b/rtl/tlb_stage.sv
@@ -641,6 +641,7 @@
     .head_tag                (head_tag),
     .gen                     (gen),
     .inv                     (inv),
+    .inv_start               (inv_start),
     .track_free_any          (track_free_any),
     .track_free_many         (track_free_many),
     .track_free_entry        (track_free_entry),
