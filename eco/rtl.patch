diff -u a/rtl/aff_top_apb.sv b/rtl/aff_top_apb.sv
--- a/rtl/aff_top_apb.sv
+++ b/rtl/aff_top_apb.sv
@@ -29,7 +29,8 @@
   input  logic             sts_locked,
   input  logic [3:0][8:0]  sts_held,
   input  logic [3:0][9:0]  sts_owed,
-  input  logic [3:0][31:0] sts_last_tag
+  input  logic [3:0][31:0] sts_last_tag,
+  input  logic [3:0][31:0] sts_flits
 );
 
   localparam logic [1:0] OP_ERROR = 2'd0;
@@ -58,6 +59,7 @@
   logic [3:0][8:0]  shadow_held_q;
   logic [3:0][9:0]  shadow_owed_q;
   logic [3:0][31:0] shadow_last_tag_q;
+  logic [3:0][31:0] shadow_flits_q;
 
   // Synchronize both acknowledges
   aff_sync2 u_ctl_ack_sync (
@@ -88,7 +90,10 @@
     status = 1'b0;
     opcode = OP_ERROR;
     read_data = '0;
-    if (paddr[11:6] != 6'd0) begin
+    if (paddr[11:4] == 8'h04) begin
+      status = 1'b1;
+      read_data = shadow_flits_q[link];
+    end else if (paddr[11:6] != 6'd0) begin
       mapped = 1'b0;
     end else begin
       case (paddr[5:2])
@@ -258,6 +263,7 @@
       shadow_held_q <= '0;
       shadow_owed_q <= '0;
       shadow_last_tag_q <= '0;
+      shadow_flits_q <= '0;
     end else if (capture) begin
       shadow_error_q <= sts_error;
       shadow_window_q <= sts_window;
@@ -267,6 +273,7 @@
       shadow_held_q <= sts_held;
       shadow_owed_q <= sts_owed;
       shadow_last_tag_q <= sts_last_tag;
+      shadow_flits_q <= sts_flits;
     end else if (ctl_done_q) begin
       case (ctl_op)
         OP_ERROR: begin
diff -u a/rtl/aff_top_control.sv b/rtl/aff_top_control.sv
--- a/rtl/aff_top_control.sv
+++ b/rtl/aff_top_control.sv
@@ -20,7 +20,9 @@
   output logic [3:0][8:0]  sts_held,
   output logic [3:0][9:0]  sts_owed,
   output logic [3:0][31:0] sts_last_tag,
+  output logic [3:0][31:0] sts_flits,
 
+  input  logic [3:0]       port_accept,
   input  logic [3:0][8:0]  port_held,
   input  logic [3:0][9:0]  port_owed,
   input  logic [3:0][31:0] port_last_tag,
@@ -57,6 +59,8 @@
   logic [3:0]  init_valid_q;
   logic [3:0]  port_err_clear_q;
   logic [7:0]  release_err_clear_q;
+  logic [3:0]  accept_q;
+  logic [3:0][31:0] flits_q;
 
   // Synchronize the control request
   aff_sync2 u_ctl_req_sync (
@@ -175,6 +179,37 @@
     end
   end
 
+  // Count the flits that each port accepts
+  // A port raises its write notice once for every flit that it accepts, duplicates and
+  // out-of-window flits included. The notice is registered before the adder so that the
+  // counters put a single flop load on each notice net between a port and the release.
+  // Each count is added byte by byte, with the carry into a byte taken from all lower
+  // bytes at once, because a 32-bit ripple carry does not fit the clock period.
+  logic [3:0][3:0] carry;
+
+  always_comb begin
+    for (int link_index = 0; link_index < 4; link_index++) begin
+      carry[link_index][0] = accept_q[link_index];
+      carry[link_index][1] = accept_q[link_index] && (&flits_q[link_index][7:0]);
+      carry[link_index][2] = accept_q[link_index] && (&flits_q[link_index][15:0]);
+      carry[link_index][3] = accept_q[link_index] && (&flits_q[link_index][23:0]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      accept_q <= '0;
+      flits_q <= '0;
+    end else begin
+      accept_q <= port_accept;
+      for (int link_index = 0; link_index < 4; link_index++) begin
+        for (int byte_index = 0; byte_index < 4; byte_index++) begin
+          flits_q[link_index][8 * byte_index +: 8] <= flits_q[link_index][8 * byte_index +: 8] + 8'(carry[link_index][byte_index]);
+        end
+      end
+    end
+  end
+
   // Synchronize the status request
   // The status side has no reset, so the snapshot keeps running while the core is in
   // reset and can report it.
@@ -199,6 +234,7 @@
       sts_held <= port_held;
       sts_owed <= port_owed;
       sts_last_tag <= port_last_tag;
+      sts_flits <= flits_q;
     end
   end
 
diff -u a/rtl/mrigal_aff.sv b/rtl/mrigal_aff.sv
--- a/rtl/mrigal_aff.sv
+++ b/rtl/mrigal_aff.sv
@@ -104,6 +104,7 @@
   logic [3:0][8:0]   sts_held;
   logic [3:0][9:0]   sts_owed;
   logic [3:0][31:0]  sts_last_tag;
+  logic [3:0][31:0]  sts_flits;
 
   // Synchronize and distribute the resets
   aff_top_reset u_reset (
@@ -400,6 +401,8 @@
     .sts_held              (sts_held),
     .sts_owed              (sts_owed),
     .sts_last_tag          (sts_last_tag),
+    .sts_flits             (sts_flits),
+    .port_accept           (wn_valid),
     .port_held             (port_held),
     .port_owed             (port_owed),
     .port_last_tag         (port_last_tag),
@@ -444,7 +447,8 @@
     .sts_locked   (sts_locked),
     .sts_held     (sts_held),
     .sts_owed     (sts_owed),
-    .sts_last_tag (sts_last_tag)
+    .sts_last_tag (sts_last_tag),
+    .sts_flits    (sts_flits)
   );
 
   // Tie off the top chains until the flow stitches them
