--- a/rtl/ebt_snap_in.sv
+++ b/rtl/ebt_snap_in.sv
@@ -148,6 +148,7 @@
     .assembling_current (assembling_current),
     .lane_last          (lane_last),
     .lane_row_done      (lane_row_done),
+    .lane_col           (lane_col),
     .snap_ready         (snap_ready),
     .ready              (ready)
   );
--- a/rtl/ebt_snap_ready.sv
+++ b/rtl/ebt_snap_ready.sv
@@ -1,7 +1,8 @@
-// Ready decision of the snapshot port. The beat slot that the next beat will need may be written
-// when the snapshot being assembled is the lane's current one, or once the lane's next entry has
-// reached the slot's release point. We form that answer for each outcome of the live handshake from
-// registers only, so the pins see nothing but the final choice between the three allow flags.
+// Ready decision of the snapshot port, rev B. The beat slot that the next beat will need may be written
+// when the snapshot being assembled is the lane's current one, or once the lane's next entry has reached
+// the slot's release entry, the last entry of row 4b+3 for slot b. A release flag for each slot is set a
+// cycle ahead from the lane's position, so the allow flags for each outcome of the live handshake come
+// from registers only, and the pins see nothing but the final choice between them.
 
 module ebt_snap_ready (
   input  logic       clk,
@@ -12,12 +13,15 @@
   input  logic       assembling_current,
   input  logic       lane_last,
   input  logic       lane_row_done,
+  input  logic [4:0] lane_col,
   output logic       snap_ready,
   output logic       ready
 );
 
   logic [4:0] rows_issued;
   logic [4:0] rows_next;
+  logic       leaving;
+  logic [7:0] release_near;
   logic [7:0] slot_free;
   logic       current_next;
   logic       beat_completes;
@@ -41,11 +45,26 @@
     end
   end
 
-  // Slot release in the next cycle
-  // Every slot is let go at entry 527, which is the lane's next entry once rows 0 to 30 are done.
+  // Slot release, a cycle ahead
+  // slot_free[b] shows in each cycle whether the lane's next entry in the following cycle is at or past
+  // the release entry of slot b, so we set it from the lane's position two entries ahead. That holds
+  // because the lane stalls only in row 0, and the first release entry lies in row 3. Entries 526 and
+  // 527 lead into the next snapshot, where nothing is released yet.
+  assign leaving = rows_issued == 5'd31 || (rows_issued == 5'd30 && lane_col == 5'd31);
+
   always_comb begin
-    for (int slot = 0; slot < 8; slot++) begin
-      slot_free[slot] = rows_next == 5'd31;
+    for (int slot = 0; slot < 7; slot++) begin
+      release_near[slot] = rows_issued > 5'(4 * slot + 3)
+                        || (rows_issued == 5'(4 * slot + 3) && lane_col >= 5'd29);
+    end
+    release_near[7] = rows_issued == 5'd30 && lane_col == 5'd30;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_free <= '0;
+    end else begin
+      slot_free <= leaving ? '0 : release_near;
     end
   end
 
--- a/rtl/ebt_regs.sv
+++ b/rtl/ebt_regs.sv
@@ -156,7 +156,7 @@
   logic [15:0] read_value;
 
   assign status = {4'd0, snap_count, 2'd0, sweep_busy, acc_set, basis_valid};
-  assign read_value = ({16{select_id}} & 16'hEB01)
+  assign read_value = ({16{select_id}} & 16'hEB02)
                     | ({16{select_ctrl}} & {10'd0, beams_minus_one, 1'b0, forget_shift})
                     | ({16{select_status}} & status)
                     | ({16{select_blocks}} & blocks)
