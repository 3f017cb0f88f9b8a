--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -318,10 +318,48 @@
                                 wbN_ready low, both ports added
 ========= ===================== ============================================
 
-The counters are 32 bits wide and wrap. Each adds every event of the edge, so
+The counters are 32 bits wide. Each adds every event of the edge, so
 ``full_reads`` can add 4 at one edge. They count only while the applied
-``count_enable`` is 1. The counts are exact when no read or write has been in
-flight for 16 edges of ``clk`` before the capture starts.
+``count_enable`` is 1. While it is 0 they hold their value, apart from the
+restart at a capture edge.
+
+Each counter counts the events of one *interval*. An interval ends at the
+capture edge, the ``clk`` edge at which the core loads the snapshot (section
+7.4). The snapshot takes the count including the events of that edge, and
+the counter restarts at 0 just after it, so the next interval begins with
+the events of the following edge and no event is counted in two intervals.
+A core reset discards the counts of the interval in progress (section 8.1).
+A counter saturates at 2\ :sup:`32` - 1 instead of wrapping, and keeps that
+value until its interval ends. ``full_reads`` can reach it 1.006 s after the
+capture edge at 1.067 GHz, so captures must come more often than that for
+exact counts.
+
+The counts of an interval are exact when no read or write has been in
+flight for 16 edges of ``clk`` before the capture starts. Otherwise the
+events of accesses in flight at the capture edge can fall in either of the
+two intervals, but the counts of successive snapshots still add up to every
+event in between.
+
+The snapshots that the ring can read out are listed below.
+
+================================ ==================================================
+Interval                         Snapshot read out
+================================ ==================================================
+normal                           snapshot_valid 1, each count the events since the
+                                 previous capture edge or since ``X`` of the last
+                                 core reset, whichever is later
+overflowed                       snapshot_valid 1, all ones in every counter whose
+                                 events reached 2\ :sup:`32` - 1, the others exact
+captured in a core reset         snapshot_valid 0, every count 0
+lost to a ring reset             none. The core loads the snapshot and the counters
+                                 restart, but the segment is not loaded (section
+                                 7.6). The events of the interval are not reported,
+                                 and the next snapshot counts from the lost
+                                 capture edge
+================================ ==================================================
+
+A count of all ones therefore marks an overflowed interval and is not a
+number of events.
 
 7.2 Handshakes
 --------------
@@ -394,7 +432,8 @@
 ``ring_capture`` sampled high at ring edge ``K`` starts a capture. At the
 ``clk`` edge at which the core sees its synchronized capture request rise
 (``k+2`` or ``k+3``), the snapshot takes the values that the counters take at
-that edge. ``snapshot_valid`` is 1, unless that edge is one of ``R+1`` to
+that edge, and the counters then restart at 0 (section 7.1). This edge is the
+capture edge. ``snapshot_valid`` is 1, unless that edge is one of ``R+1`` to
 ``X`` of a core reset, where it is 0 and every counter in the snapshot is 0.
 
 The segment's bits 227 to 3 take the snapshot at ring edge ``K+3``. Bits 2 to
@@ -471,6 +510,9 @@
                                                      is applied, a capture answered), the
                                                      segment is not loaded, and the
                                                      handshake is idle by ``X+1``
+ring reset while a capture is outstanding            counters restart at the capture edge
+                                                     as for any capture, and the interval
+                                                     that ends there is lost
 ring reset with an update pending                    pending update cleared at ``R+1``
                                                      with the shadow, no handshake started
                                                      for it
@@ -537,7 +579,8 @@
 ``ring_out`` is 0 from just after ``R+1``. ``ring_shift``, ``ring_capture``
 and ``ring_update`` are ignored at edges ``R+1`` to ``X``, and no reload
 starts there. A shift sampled at ``X+1`` is applied, and a request sampled
-at ``X+1`` starts. The core keeps its applied enables and counters.
+at ``X+1`` starts. The core keeps its applied enables and counters, except
+that a capture answered during the ring reset restarts the counters.
 
 8.3 Power-up
 ------------
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -327,6 +327,14 @@
 acknowledge that arrives while the request is low belongs to a request that a
 ring reset cleared, and loads nothing.
 
+The seven counters are in ``vrf_counters``, each behind its own clock gate.
+The value that a counter takes at an edge, saturated at all ones and 0 in
+core reset, is formed once and feeds both the snapshot and the counter. At
+the capture edge (``capture_arrived``) the counter takes 0 instead, and its
+gate opens for that edge as it does for an event or a core reset. The
+saturation comes before the reset select, so a carry out of a full or
+unknown counter never reaches a counter in reset.
+
 The write ports see the reload request at the top level. ``wbN_ready`` and the
 ``wbN_valid`` given to the write path are both gated with it, so nothing is
 accepted before the reload. The write path's own stall flag sees the gated
@@ -381,7 +389,8 @@
 applied enables                 all 1 in core reset, reloaded from the shadow after it
 reload request                  set by a core reset, kept through a ring reset
 segment                         cleared by a ring reset
-counters                        cleared by a core reset, kept through a ring reset
+counters                        cleared by a core reset and at every capture edge, also
+                                one whose segment load a ring reset cancels
 snapshot                        written only on a capture, with snapshot_valid = not in reset
 =============================== =============================================================
 
@@ -619,9 +628,18 @@
 review              the second review's cases R12 and R16, and ``age_order``: three full
                     commits that wait for one main port go in age order; one case a run
                     with ``+item``
-ring_cases          the second review's ring cases R13 and R14, one a run with ``+item``
+ring_cases          the second review's ring cases R13, R14 and R17, and the counter
+                    intervals: four captures under traffic, captures across core resets
+                    and captures lost to a ring reset. One a run with ``+item``
 =================== =====================================================================
 
+The scoreboard holds each snapshot to the events of its own interval. An
+event seen at the ports from four edges before to 16 edges after the capture
+edge may fall on either side of it. It also holds the sum of the snapshots
+read out in a row to the events since the capture edge before the first of
+them, which is exact when the captures at both ends find the core quiet. No
+run reaches 2\ :sup:`32` events, so the saturation is not simulated.
+
 The bench cannot override parameters, so it tests the delivered value of
 ``EXPANDERS`` (2). The RTL was also run through the bench at 3 and 4.
 
@@ -669,6 +687,14 @@
 runs only the bench of design.json, on a flattened netlist, so both still
 survive there.
 
+The draw on the release 1.1 RTL gives the same figures and the same three
+survivors, and its one mutant in ``vrf_counters`` (bit 16 of a counter
+stuck at 1) is caught. No run takes the saturating arm of a counter's sum,
+which is the one branch the runs leave uncovered. A mutant of that arm or of
+its all-ones constant would survive, because it shows only after
+2\ :sup:`32` - 4 events in one interval. The saturation is therefore proved
+formally rather than simulated.
+
 11 Status
 =========
 
