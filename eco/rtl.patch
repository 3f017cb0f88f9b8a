--- a/rtl/vrf_counters.sv
+++ b/rtl/vrf_counters.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // vrf_counters.sv
-// Write, read and stall event counters
+// Write, read and stall interval counters
 // ============================================================================
 
 module vrf_counters (
@@ -8,6 +8,7 @@
   input  logic         reset,
   input  logic         test_mode,
   input  logic         count_enable,
+  input  logic         capture,
   input  logic [1:0]   commit_full,
   input  logic [1:0]   commit_uniform,
   input  logic [1:0]   commit_affine,
@@ -30,27 +31,97 @@
   assign events[5] = 3'(read_conflict[0])     + 3'(read_conflict[1])     + 3'(read_conflict[2])     + 3'(read_conflict[3]);
   assign events[6] = {1'b0, 2'(stall[0])          + 2'(stall[1])};
 
-  // Counters, wrapping at 32 bits
-  // The capture takes the value each counter holds after this edge, so a
-  // snapshot taken in a core reset reads 0 with no gates of its own.
+  // Interval counters, saturating at 2^32 - 1 and restarting after each
+  // capture edge. next_counts is the value a counter takes at this edge as
+  // if there were no capture: the snapshot loads it, so the events of the
+  // capture edge fall in the interval that ends there, and a core reset
+  // gives 0 with no gates of its own. The counter itself takes 0 at a
+  // capture edge. The reset select comes after the saturation, so a carry
+  // out of an unknown or full counter never reaches a register in reset.
   for (genvar c = 0; c < 7; c++) begin : g_counter
     logic        count_clk;
     logic [31:0] count_q;
+    logic [3:0]  low_sum;
+    logic        high_full;
+    logic [31:0] sum;
+    logic [31:0] saturated;
+    logic [31:0] count_d;
+    logic [6:0]  group_ones;
+    logic [6:0]  group_ones_kept;
+    logic [7:0]  groups_below;
+    logic [7:0]  groups_below_kept;
+    logic [31:3] ones_below;
 
     assign added[c] = events[c] & {3{count_enable}};
+    assign low_sum  = {1'b0, count_q[2:0]} + {1'b0, added[c]};
 
-    assign next_counts[32*c +: 32] = reset ? 32'd0 : count_q + {29'd0, added[c]};
+    // Carry into each bit from 3 up: the low three bits' carry and all ones
+    // below, in groups of four bits. The group terms pass through kept
+    // buffers. Without them synthesis made a ripple through all 29 bits,
+    // whose 20 gates took 940 ps at SS on the routed block, and with them
+    // the cones' synthesized paths end at 454 ps.
+    for (genvar g = 0; g < 7; g++) begin : g_group
+      assign group_ones[g] = &count_q[4*g+6 : 4*g+3];
+
+      vrf_keep u_group_keep (
+        .in  (group_ones[g]),
+        .out (group_ones_kept[g])
+      );
+    end
+
+    assign groups_below[0] = 1'b1;
+    for (genvar g = 1; g < 8; g++) begin : g_below
+      assign groups_below[g] = groups_below[g-1] & group_ones_kept[g-1];
+    end
+
+    assign groups_below_kept[0] = 1'b1;
+    for (genvar g = 1; g < 8; g++) begin : g_below_keep
+      vrf_keep u_below_keep (
+        .in  (groups_below[g]),
+        .out (groups_below_kept[g])
+      );
+    end
+
+    for (genvar b = 3; b < 32; b++) begin : g_bit
+      localparam int Group = (b - 3) / 4;
+      localparam int First = 4 * Group + 3;
+      if (b == First) begin : g_first
+        assign ones_below[b] = groups_below_kept[Group];
+      end else begin : g_rest
+        assign ones_below[b] = groups_below_kept[Group] & (&count_q[b-1 : First]);
+      end
+    end
+
+    assign high_full = groups_below_kept[7] & count_q[31];
+    assign sum       = {count_q[31:3] ^ (ones_below & {29{low_sum[3]}}), low_sum[2:0]};
+    assign saturated = (high_full & low_sum[3]) ? 32'hFFFF_FFFF : sum;
+
+    assign next_counts[32*c +: 32] = reset ? 32'd0 : saturated;
+    assign count_d                 = capture ? 32'd0 : next_counts[32*c +: 32];
 
     vrf_clock_gate u_count_gate (
       .clk       (clk),
-      .enable    (reset | (|added[c])),
+      .enable    (reset | capture | (|added[c])),
       .test_mode (test_mode),
       .gated_clk (count_clk)
     );
 
     always_ff @(posedge count_clk) begin
-      count_q <= next_counts[32*c +: 32];
+      count_q <= count_d;
     end
   end
 
 endmodule
+
+// Buffer cell that synthesis keeps, as a cut in the logic it restructures
+module vrf_keep (
+  input  logic in,
+  output logic out
+);
+
+  BUFx2_ASAP7_75t_L u_buffer (
+    .A (in),
+    .Y (out)
+  );
+
+endmodule
--- a/rtl/vrf_ring.sv
+++ b/rtl/vrf_ring.sv
@@ -222,6 +222,7 @@
     .reset             (reset),
     .test_mode         (test_mode),
     .count_enable      (enables_q[2]),
+    .capture           (capture_arrived),
     .commit_full       (commit_full),
     .commit_uniform    (commit_uniform),
     .commit_affine     (commit_affine),
@@ -232,7 +233,8 @@
     .next_counts       (next_counts)
   );
 
-  // Snapshot, held until the next capture request
+  // Snapshot, held until the next capture request. The counters restart
+  // at the edge that loads it.
   vrf_clock_gate u_snapshot_gate (
     .clk       (clk),
     .enable    (capture_arrived),
--- /dev/null
+++ b/tb/models/asap7_buffer.sv
@@ -0,0 +1,13 @@
+// ============================================================================
+// asap7_buffer.sv
+// Behavioral model of the ASAP7 buffer cell kept in the RTL
+// ============================================================================
+
+module BUFx2_ASAP7_75t_L (
+  input  logic A,
+  output logic Y
+);
+
+  assign Y = A;
+
+endmodule
