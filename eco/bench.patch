--- a/tb/amethyst_vrf_tb.sv
+++ b/tb/amethyst_vrf_tb.sv
@@ -438,7 +438,7 @@
       step();
     end
     run_edges(16);
-    if (!model.snapshot_counts_checked) begin
+    if (!model.snapshot_exact) begin
       fail("bench: the capture did not find the core quiet");
     end
   endtask
@@ -2164,7 +2164,7 @@
       ring_capture_command(1'b0, 1'b0);
       ring_transfer(ring_pattern(3'b111));
       wait_ring_edge(capture_edge);
-      if (!model.snapshot_counts_checked) begin
+      if (!model.snapshot_exact) begin
         case_fail("bench: the core was not quiet at the capture");
         return;
       end
@@ -2247,7 +2247,7 @@
       case_fail("bench: the second snapshot was not read out of the ring");
       return;
     end
-    if (!model.snapshot_counts_checked) begin
+    if (!model.snapshot_exact) begin
       case_fail("bench: the core was not quiet at the second capture");
       return;
     end
@@ -3159,6 +3159,201 @@
     set_enables(3'b111);
   endtask
 
+  // ------------------------------------------------------------------------
+  // Counter intervals
+  // ------------------------------------------------------------------------
+
+  localparam int INTERVALS = 4;
+
+  // Traffic on every port at every edge, so that events meet each capture edge
+  task automatic start_burst();
+    make_pool(32);
+    traffic = TRAFFIC_BURST;
+  endtask
+
+  // Capture under traffic, read out while the traffic goes on
+  task automatic capture_in_traffic(output longint capture_edge);
+    longint checked;
+    checked      = model.snapshots_checked;
+    capture_edge = next_ring_edge();
+    ring_capture_command(1'b0, 1'b0);
+    ring_transfer(ring_pattern(3'b111));
+    ring_wait();
+    if (model.snapshots_checked != checked + 1) begin
+      case_fail($sformatf("bench: the snapshot of the capture at ring edge %0d was not read out", capture_edge));
+    end
+  endtask
+
+  // Capture at ring edge K with a ring reset from K+1, so that the core
+  // answers and the segment is never loaded
+  task automatic capture_lost(output longint capture_edge);
+    capture_edge = next_ring_edge();
+    ring_push(1'b1, 1'b0, 1'b0, 1'b1, 1'b0);
+    repeat (4) ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
+    ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
+    wait_ring_edge(capture_edge);
+  endtask
+
+  function automatic bit chain_covers(longint snapshots, string what);
+    if (model.chain_length != snapshots) begin
+      case_fail($sformatf("bench: %0s added up %0d snapshots, expected %0d", what, model.chain_length, snapshots));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Captures under load of different lengths between two quiet ones. Each
+  // snapshot holds its own interval, and together they hold every event.
+  task automatic intervals_in_traffic();
+    longint capture_edge;
+    longint full_reads [INTERVALS];
+    longint chained;
+
+    set_enables(3'b111);
+    capture_counters(1'b0, ring_pattern(3'b111));
+    ring_wait();
+    chained = model.chain_length;
+
+    start_burst();
+    for (int i = 0; i < INTERVALS; i++) begin
+      run_edges(100 + 150 * i);
+      capture_in_traffic(capture_edge);
+      if (failed) return;
+      full_reads[i] = longint'(model.snapshot_bits[COUNTER_BASE + 32*FULL_READS +: 32]);
+      if (full_reads[i] == 0 || !model.snapshot_bits[SNAPSHOT_VALID]) begin
+        case_fail($sformatf("capture at ring edge %0d under traffic read out with snapshot_valid %0d and full_reads %0d",
+                            capture_edge, model.snapshot_bits[SNAPSHOT_VALID], full_reads[i]));
+        return;
+      end
+    end
+    capture_counters(1'b0, ring_pattern(3'b111));
+    ring_wait();
+    if (failed || !chain_covers(chained + INTERVALS + 1, "the captures under traffic")) return;
+    $display("INFO %0s full_reads of %0d intervals under traffic: %0d %0d %0d %0d, then %0d after the traffic",
+             case_name, INTERVALS, full_reads[0], full_reads[1], full_reads[2], full_reads[3],
+             model.snapshot_bits[COUNTER_BASE + 32*FULL_READS +: 32]);
+  endtask
+
+  // A snapshot read out across a core reset keeps its interval, a capture
+  // in the reset reads 0, and the next intervals start from X.
+  task automatic intervals_with_core_reset();
+    longint capture_edge;
+
+    set_enables(3'b111);
+    start_burst();
+    run_edges(200);
+    capture_edge = next_ring_edge();
+    ring_capture_command(1'b0, 1'b0);
+    ring_transfer(ring_pattern(3'b111));
+    wait_ring_edge(capture_edge);
+    core_reset_in_traffic(8, 1'b0);
+    traffic = TRAFFIC_BURST;
+    ring_wait();
+    if (failed) return;
+    if (!model.snapshot_bits[SNAPSHOT_VALID]) begin
+      case_fail($sformatf("capture at ring edge %0d, answered before a core reset, read out with snapshot_valid 0", capture_edge));
+      return;
+    end
+
+    core_reset_in_traffic(16, 1'b1);
+    traffic = TRAFFIC_BURST;
+    ring_transfer(ring_pattern(3'b111));
+    ring_wait();
+    if (failed) return;
+    if (model.snapshot_bits[SNAPSHOT_VALID] || model.snapshot_bits[227:COUNTER_BASE] != '0) begin
+      case_fail("capture seen by the core in reset read out with snapshot_valid 1 or counters not all 0");
+      return;
+    end
+
+    run_edges(300);
+    capture_in_traffic(capture_edge);
+    if (failed) return;
+    capture_counters(1'b0, ring_pattern(3'b111));
+    ring_wait();
+    if (failed || !chain_covers(2, "the captures after the core reset")) return;
+    $display("INFO %0s intervals across core resets, last capture at ring edge %0d", case_name, capture_edge);
+  endtask
+
+  // A capture that a ring reset abandons still ends its interval. The next
+  // snapshot holds only the events after it, quiet and then under traffic.
+  task automatic interval_lost_to_ring_reset();
+    longint capture_edge;
+    longint lost [COUNTERS];
+    bit     moved;
+
+    set_enables(3'b111);
+    start_burst();
+    run_edges(300);
+    quiesce(QUIET_EDGES);
+    capture_lost(capture_edge);
+    moved = 1'b0;
+    for (int c = 0; c < COUNTERS; c++) begin
+      lost[c] = model.snapshot_low[c];
+      if (lost[c] != 0) moved = 1'b1;
+    end
+    if (!moved) begin
+      case_fail("bench: every counter was 0 at the abandoned capture");
+      return;
+    end
+
+    start_burst();
+    run_edges(200);
+    capture_counters(1'b0, ring_pattern(3'b111));
+    ring_wait();
+    if (failed) return;
+    for (int c = 0; c < COUNTERS; c++) begin
+      if (longint'(model.snapshot_bits[COUNTER_BASE + 32*c +: 32]) >= lost[c] + model.snapshot_low[c] && lost[c] != 0) begin
+        case_fail($sformatf("capture after the one at ring edge %0d, abandoned by a ring reset, read out counter %0d as %0d, which holds the %0d events of the lost interval",
+                            capture_edge, c, model.snapshot_bits[COUNTER_BASE + 32*c +: 32], lost[c]));
+        return;
+      end
+    end
+
+    // The same under traffic, with the chain starting at the lost capture
+    start_burst();
+    run_edges(200);
+    capture_lost(capture_edge);
+    run_edges(300);
+    capture_in_traffic(capture_edge);
+    if (failed) return;
+    capture_counters(1'b0, ring_pattern(3'b111));
+    ring_wait();
+    if (failed || !chain_covers(2, "the captures after the abandoned one")) return;
+    $display("INFO %0s interval of the capture at ring edge %0d lost, full_reads %0d not read out", case_name,
+             capture_edge, lost[FULL_READS]);
+  endtask
+
+  // One interval of burst traffic between two quiet captures, until
+  // full_reads passes 2^15. No other interval of the bench carries out of
+  // bit 14, which passes through the group term of bits 11 to 14.
+  localparam longint LONG_READS = 40000;
+
+  task automatic interval_long();
+    longint first;
+    longint start_edge;
+
+    set_enables(3'b111);
+    capture_counters(1'b0, ring_pattern(3'b111));
+    ring_wait();
+    if (failed) return;
+    first      = model.count_low[FULL_READS];
+    start_edge = model.core_edge_index;
+
+    start_burst();
+    while (model.count_low[FULL_READS] - first < LONG_READS && !failed) begin
+      step();
+    end
+    read_counters();
+    if (failed) return;
+    if (counters_read[FULL_READS] < LONG_READS) begin
+      case_fail($sformatf("long interval read out full_reads %0d, expected at least %0d",
+                          counters_read[FULL_READS], LONG_READS));
+      return;
+    end
+    $display("INFO %0s interval of %0d edges read out: %0s", case_name,
+             model.core_edge_index - start_edge, counter_text());
+  endtask
+
   // Review cases one after another, +item=R12 for one alone
   function automatic bit review_chosen(string item);
     case_name     = item;
@@ -3195,6 +3390,10 @@
     if (review_chosen("R14a")) ring_reset_in_update();
     if (review_chosen("R14b")) core_reset_in_ring_reset();
     if (review_chosen("R17"))  updates_while_busy();
+    if (review_chosen("interval_traffic"))    intervals_in_traffic();
+    if (review_chosen("interval_core_reset")) intervals_with_core_reset();
+    if (review_chosen("interval_ring_reset")) interval_lost_to_ring_reset();
+    if (review_chosen("interval_long"))       interval_long();
     capture_counters(1'b0, ring_pattern(3'b111));
     ring_wait();
     if (!failed) begin
@@ -3292,7 +3491,7 @@
     checked = model.snapshots_checked;
     ring_wait();
 
-    if (model.snapshots_checked != checked + 1 || !model.snapshot_counts_checked) begin
+    if (model.snapshots_checked != checked + 1 || !model.snapshot_exact) begin
       case_fail("bench: the second snapshot was not read out from a quiet core");
       return;
     end
--- a/tb/vrf_ref_model.sv
+++ b/tb/vrf_ref_model.sv
@@ -26,6 +26,14 @@
   localparam int SEEN_LAST      = 3;
   localparam int CHANGE_EDGES   = 8;
 
+  // The ports can show an event up to this many edges before or after the
+  // edge at which its counter takes it.
+  localparam int COUNT_EARLY    = 4;
+  localparam int COUNT_LATE     = 16;
+
+  // Counters saturate here, and a snapshot at this value no longer adds up.
+  localparam longint COUNT_MAX  = 64'hFFFF_FFFF;
+
   // Edges of the two clocks closer than this are one instant
   localparam real SAME_TIME_NS  = 0.0005;
 
@@ -286,9 +294,24 @@
     real      core_time;
     bit       acting_history [16];
 
-    // Counters as bounds, low and high
+    // Counts since the last core reset as bounds, low and high, and the
+    // certain counts by edge
     longint count_low  [COUNTERS];
     longint count_high [COUNTERS];
+    longint edge_low   [COUNTERS][16];
+
+    // Counts at the capture edge that began the interval in progress. Events
+    // seen until spread_until may lie on either side of that edge.
+    longint start_low  [COUNTERS];
+    longint start_high [COUNTERS];
+    longint spread_until;
+
+    // Snapshots read out in a row since the chain began, and the counts there
+    bit     chain_open;
+    longint chain_length;
+    longint chain_sum        [COUNTERS];
+    longint chain_start_low  [COUNTERS];
+    longint chain_start_high [COUNTERS];
 
     // Port outputs held between served reads
     logic [255:0] held_data    [READ_PORTS];
@@ -340,7 +363,8 @@
     bit         snapshot_valid_expected;
     bit         snapshot_either;
     bit         snapshot_decided;
-    bit         snapshot_counts_checked;
+    bit         snapshot_exact;
+    bit         snapshot_chained;
     longint     snapshot_low  [COUNTERS];
     longint     snapshot_high [COUNTERS];
     bit [227:0] snapshot_bits;
@@ -391,9 +415,8 @@
         acting_history[slot] = 1'b0;
         ring_times[slot]     = 0.0;
       end
+      clear_counters();
       for (int c = 0; c < COUNTERS; c++) begin
-        count_low[c]     = 0;
-        count_high[c]    = 0;
         snapshot_low[c]  = 0;
         snapshot_high[c] = 0;
       end
@@ -438,7 +461,8 @@
       snapshot_valid_expected = 1'b0;
       snapshot_either         = 1'b0;
       snapshot_decided        = 1'b1;
-      snapshot_counts_checked = 1'b0;
+      snapshot_exact          = 1'b0;
+      snapshot_chained        = 1'b0;
       snapshot_bits           = '0;
       snapshot_seen           = '0;
       snapshots_checked       = 0;
@@ -540,9 +564,16 @@
       certain         = certain && enables_known && (!change_open || before_known);
       if (counting_now && counting_before && certain) begin
         count_low[index]++;
+        edge_low[index][slot_of(core_edge_index)]++;
       end
       if (counting_now || counting_before) begin
         count_high[index]++;
+        if (core_edge_index < spread_until) begin
+          start_high[index]++;
+          if (snapshot_valid_expected && snapshot_high[index] < COUNT_MAX) begin
+            snapshot_high[index]++;
+          end
+        end
       end
     endfunction
 
@@ -554,11 +585,35 @@
       if (forms[1]) count(affine_index, certain);
     endfunction
 
+    // A core reset starts a new interval and a new chain, and a snapshot
+    // taken before it no longer adds to a chain.
     function void clear_counters();
       for (int c = 0; c < COUNTERS; c++) begin
-        count_low[c]  = 0;
-        count_high[c] = 0;
+        count_low[c]        = 0;
+        count_high[c]       = 0;
+        start_low[c]        = 0;
+        start_high[c]       = 0;
+        chain_sum[c]        = 0;
+        chain_start_low[c]  = 0;
+        chain_start_high[c] = 0;
+        for (int slot = 0; slot < 16; slot++) begin
+          edge_low[c][slot] = 0;
+        end
+      end
+      spread_until     = 0;
+      chain_length     = 0;
+      chain_open       = 1'b1;
+      snapshot_chained = 1'b0;
+    endfunction
+
+    // Certain counts by the capture edge, k+2 or k+3, decided at k+3
+    function longint counted_before(int index, longint n);
+      longint counted;
+      counted = count_low[index];
+      for (int age = 1; age <= COUNT_EARLY; age++) begin
+        counted -= edge_low[index][slot_of(n - age)];
       end
+      return (counted > 0) ? counted : 0;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -950,20 +1005,49 @@
       return level;
     endfunction
 
-    // The snapshot is taken at k+2 or k+3, in or out of core reset.
+    // The snapshot is taken at k+2 or k+3, in or out of core reset, and
+    // holds the interval that ends there. The counters restart at that edge.
     function void decide_snapshot(longint k);
-      bit first_in_reset;
-      bit last_in_reset;
+      bit     first_in_reset;
+      bit     last_in_reset;
+      longint n;
+      longint end_low;
+      n                       = k + SEEN_LAST;
       first_in_reset          = acting_at(k + SEEN_FIRST);
       last_in_reset           = acting_at(k + SEEN_LAST);
       snapshot_decided        = 1'b1;
       snapshot_either         = first_in_reset != last_in_reset;
       snapshot_valid_expected = !(first_in_reset && last_in_reset);
-      snapshot_counts_checked = quiet(STARVE_EDGES) || !snapshot_valid_expected;
+      snapshot_exact          = quiet(STARVE_EDGES) || !snapshot_valid_expected;
+
+      // A snapshot that was never read out ends the chain at its capture edge.
+      if (!chain_open) begin
+        chain_length = 0;
+        for (int c = 0; c < COUNTERS; c++) begin
+          chain_sum[c]        = 0;
+          chain_start_low[c]  = start_low[c];
+          chain_start_high[c] = start_high[c];
+        end
+      end
+      chain_open       = 1'b0;
+      snapshot_chained = snapshot_valid_expected && !snapshot_either;
+
       for (int c = 0; c < COUNTERS; c++) begin
-        snapshot_low[c]  = snapshot_valid_expected ? count_low[c]  : 0;
-        snapshot_high[c] = snapshot_valid_expected ? count_high[c] : 0;
+        end_low          = counted_before(c, n);
+        snapshot_low[c]  = snapshot_valid_expected ? end_low - start_high[c] : 0;
+        snapshot_high[c] = snapshot_valid_expected ? count_high[c] - start_low[c] : 0;
+        if (snapshot_low[c] < 0) begin
+          snapshot_low[c] = 0;
+        end
+        if (snapshot_high[c] >= COUNT_MAX) begin
+          snapshot_low[c]  = (snapshot_low[c] < COUNT_MAX) ? snapshot_low[c] : COUNT_MAX;
+          snapshot_high[c] = COUNT_MAX;
+          snapshot_chained = 1'b0;
+        end
+        start_low[c]  = end_low;
+        start_high[c] = count_high[c];
       end
+      spread_until = n + COUNT_LATE + 1;
       if (trace) begin
         $display("TRACE %0d snapshot at edge %0d or %0d, valid %0s", core_edge_index, k + SEEN_FIRST, k + SEEN_LAST,
                  snapshot_either ? "either" : snapshot_valid_expected ? "1" : "0");
@@ -1070,6 +1154,9 @@
       acting           = !rst_n_1;
       ready_forced_low = !rst_n_1 || !rst_n_2;
       acting_history[slot_of(n)] = acting;
+      for (int c = 0; c < COUNTERS; c++) begin
+        edge_low[c][slot_of(n)] = 0;
+      end
       if (s.rst_n && !rst_n_1) begin
         release_edge = n;
       end
@@ -1231,9 +1318,6 @@
         return $sformatf("snapshot_valid read out of the ring as %0d, expected %0d",
                          snapshot_bits[SNAPSHOT_VALID], snapshot_valid_expected);
       end
-      if (!snapshot_counts_checked) begin
-        return "";
-      end
       for (int c = 0; c < COUNTERS; c++) begin
         longint observed;
         observed = longint'(snapshot_bits[COUNTER_BASE + 32*c +: 32]);
@@ -1242,6 +1326,24 @@
                            names[c], observed, snapshot_low[c], snapshot_high[c]);
         end
       end
+
+      // Successive snapshots add up to every event since the chain began.
+      if (!snapshot_chained) begin
+        return "";
+      end
+      chain_open = 1'b1;
+      chain_length++;
+      for (int c = 0; c < COUNTERS; c++) begin
+        longint low;
+        longint high;
+        chain_sum[c] += longint'(snapshot_bits[COUNTER_BASE + 32*c +: 32]);
+        low  = start_low[c] - chain_start_high[c];
+        high = start_high[c] - chain_start_low[c];
+        if (chain_sum[c] < low || chain_sum[c] > high) begin
+          return $sformatf("counter %0s adds up to %0d over the last %0d snapshots, expected %0d to %0d",
+                           names[c], chain_sum[c], chain_length, low, high);
+        end
+      end
       return "";
     endfunction
 
