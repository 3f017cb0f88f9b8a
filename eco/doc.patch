--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -91,9 +91,11 @@
 ``wbN_ready`` are both sampled high at ``a``. ``wbN_addr``, ``wbN_mask`` and
 ``wbN_data`` are sampled at the same edge. ``wbN_ready`` is set from the state
 of the port's two-entry input buffer and from the reload that follows a core
-reset (section 7.5). It is high while the buffer has a free entry and no
-reload is pending, and it never depends on ``wbN_valid`` of the same cycle.
-With no contention a port accepts one write at every edge.
+reset (section 7.5). It is high while the buffer has a free entry, and low
+from just after edge ``R`` of a core reset until just after ``A`` (section
+8.1). It never depends on ``wbN_valid`` of the same cycle. A request that has
+not been accepted may be withdrawn or changed at any edge. With no contention
+a port accepts one write at every edge.
 
 4.2 Value written
 -----------------
@@ -103,7 +105,10 @@
 previous value's lane k elsewhere. The previous value is the one left by the
 write to the same register accepted last before this one, so writes to one
 register take effect in acceptance order. Of two writes accepted at one edge,
-port 0's is the earlier. A mask of 0 writes the previous value again.
+port 0's is the earlier. A mask of 0 writes the previous value again. On a
+register not written since the last core reset, the lanes where the mask is 0
+take undefined values, which need not be equal to one another or to the value
+that a read of the register returned.
 
 The merged value ``v`` is then stored in one of the three forms. The stride is
 ``s = v1 - v0``.
@@ -124,13 +129,15 @@
 -------------------
 
 A write *commits* at the edge ``C`` at which its tag and its macro write take
-effect. ``wbN_done`` is set high at ``C`` for one cycle, so the receiver samples
-it high at ``C+1``. Port N gives exactly one ``wbN_done`` pulse for each of its
-accepted writes, in acceptance order, except for writes dropped by a core reset
-(section 8). At most one write per port commits at an edge. The time from
-acceptance to commit is not fixed. A full-mask write with no contention
-commits at ``C = a+3``, and a partial write takes longer, since it reads the
-previous value first.
+effect. ``wbN_done`` is set high at ``C`` for one cycle, so the receiver
+samples it high at ``C+1``. Port N gives exactly one ``wbN_done`` pulse for
+each of its accepted writes, in acceptance order, except for writes dropped by
+a core reset (section 8). At most one write per port commits at an edge. The
+time from acceptance to commit is not fixed. A write is in flight from its
+acceptance to its commit. With no other write in flight and no read of its
+bank sampled from ``a-1`` to ``C``, a write commits at ``a+3`` with a full
+mask, at ``a+8`` when partial over a full previous value, and at ``a+10`` when
+partial over a compressed one.
 
 A write to register r commits only after every earlier write to r (section 4.2)
 has committed, so two writes to one register never commit at the same edge.
@@ -171,12 +178,13 @@
 is uniform. A uniform register returns base in every lane.
 
 With ``opM_conflict`` high the read is not served. ``opM_data`` and
-``opM_uniform`` keep the values of the port's last served read. The collector
-issues the read again.
+``opM_uniform`` keep their values: those of the port's last served read, or
+after a core reset with none served since, ``opM_uniform`` 0 and ``opM_data``
+as before the reset. The collector issues the read again.
 
 ``opM_conflict`` is low whenever ``opM_valid`` is low. A register not written
 since the last core reset has tag uniform, so it returns ``opM_uniform`` 1 and
-undefined lanes.
+one undefined value in every lane.
 
 5.3 Bank arbitration
 --------------------
@@ -241,7 +249,7 @@
 a tie. A full write's commit is also held back while the bank's winner reads
 its register, so that the read returns the previous value. A held-back commit
 does not ask for the main port in that cycle, so the port can go to a younger
-write.
+write. A held-back commit counts as refused for rule 5.
 
 5. Rule 5. Once a write request has been refused at 16 consecutive edges,
    the port it asks for goes to the oldest write that requests it, ahead of
@@ -318,10 +326,51 @@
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
+The counts of an interval are exact when no read or write has been in flight
+for 16 edges of ``clk`` before the capture starts. Otherwise the events of
+accesses in flight at the capture edge can fall in either of the two
+intervals, but the counts of successive snapshots still add up to every event
+in between. A read is in flight from its sampling edge ``n`` to ``n+7``, and a
+write as section 4.3 says. Each event is counted at an edge from the access's
+first edge to the edge after its result (``n+8`` for a read, ``C+1`` for a
+write), and a stall at edge ``t`` by ``t+2``.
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
@@ -346,8 +395,10 @@
 and the shadow of the last. A ring reset clears a pending update from ``R+1``.
 
 The timings in this section hold with both clocks at their nominal periods.
-For a handshake started at ring edge ``K``, ``k`` is the first edge of ``clk``
-after ``K``. The events of one handshake are listed below.
+The ring-edge timings also hold with a longer ``clk_ring`` period, and are not
+given for a shorter one. For a handshake started at ring edge ``K``, ``k`` is
+the first edge of ``clk`` after ``K``. The events of one handshake are listed
+below.
 
 =========================== ==================== ========================================
 Edge                        Clock                Event
@@ -394,7 +445,8 @@
 ``ring_capture`` sampled high at ring edge ``K`` starts a capture. At the
 ``clk`` edge at which the core sees its synchronized capture request rise
 (``k+2`` or ``k+3``), the snapshot takes the values that the counters take at
-that edge. ``snapshot_valid`` is 1, unless that edge is one of ``R+1`` to
+that edge, and the counters then restart at 0 (section 7.1). This edge is the
+capture edge. ``snapshot_valid`` is 1, unless that edge is one of ``R+1`` to
 ``X`` of a core reset, where it is 0 and every counter in the snapshot is 0.
 
 The segment's bits 227 to 3 take the snapshot at ring edge ``K+3``. Bits 2 to
@@ -471,6 +523,9 @@
                                                      is applied, a capture answered), the
                                                      segment is not loaded, and the
                                                      handshake is idle by ``X+1``
+ring reset while a capture is outstanding            counters restart at the capture edge
+                                                     as for any capture, and the interval
+                                                     that ends there is lost
 ring reset with an update pending                    pending update cleared at ``R+1``
                                                      with the shadow, no handshake started
                                                      for it
@@ -537,7 +592,8 @@
 ``ring_out`` is 0 from just after ``R+1``. ``ring_shift``, ``ring_capture``
 and ``ring_update`` are ignored at edges ``R+1`` to ``X``, and no reload
 starts there. A shift sampled at ``X+1`` is applied, and a request sampled
-at ``X+1`` starts. The core keeps its applied enables and counters.
+at ``X+1`` starts. The core keeps its applied enables and counters, except
+that a capture answered during the ring reset restarts the counters.
 
 8.3 Power-up
 ------------
@@ -555,4 +611,5 @@
 clock gate is open. In functional mode ``scan_en`` and ``test_mode`` are 0 and
 ``scan_out`` is undefined. In shift mode both are 1, and each ``scan_in`` to
 ``scan_out`` pair is one scan chain. The chains invert, since the scan flops
-have only an inverted output.
+have only an inverted output. Shift mode leaves every register undefined, so
+the power-up order of section 8.3 is repeated before functional use.
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -230,9 +230,10 @@
 Every accepted write carries a 6-bit age stamp, numbered in acceptance order
 with port 0 first at one edge. Write ``i`` is older than ``j`` when
 ``(seq_j - seq_i) mod 64`` is below 32. A starved write on one port while the
-other streams can stretch the span of stamps in flight, so a write also waits
-while an older write of the other port is 24 to 31 stamps behind it. That
-keeps the span at 30 or less and the comparison exact.
+other streams can stretch the span of the stamps of writes accepted and not
+yet committed, so a write also waits while an older write of the other port is
+24 to 31 stamps behind it. That keeps the span at 30 or less and the
+comparison exact.
 
 A partial write waits for older writes to its register on both ports. A
 full-mask write waits only for older writes to its register on the other
@@ -327,6 +328,14 @@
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
@@ -381,7 +390,8 @@
 applied enables                 all 1 in core reset, reloaded from the shadow after it
 reload request                  set by a core reset, kept through a ring reset
 segment                         cleared by a ring reset
-counters                        cleared by a core reset, kept through a ring reset
+counters                        cleared by a core reset and at every capture edge, also
+                                one whose segment load a ring reset cancels
 snapshot                        written only on a capture, with snapshot_valid = not in reset
 =============================== =============================================================
 
@@ -619,9 +629,22 @@
 review              the second review's cases R12 and R16, and ``age_order``: three full
                     commits that wait for one main port go in age order; one case a run
                     with ``+item``
-ring_cases          the second review's ring cases R13 and R14, one a run with ``+item``
+ring_cases          the second review's ring cases R13, R14 and R17, and the counter
+                    intervals: four captures under traffic, captures across core resets,
+                    captures lost to a ring reset and one interval of over 40,000 full
+                    reads. One a run with ``+item``
 =================== =====================================================================
 
+The scoreboard holds each snapshot to the events of its own interval. An
+event seen at the ports from four edges before to 16 edges after the capture
+edge may fall on either side of it. It also holds the sum of the snapshots
+read out in a row to the events since the capture edge before the first of
+them, which is exact when the captures at both ends find the core quiet.
+The longest interval (``interval_long``) is about 31,000 edges of burst
+traffic between two quiet captures, in which ``full_reads``,
+``compressed_reads`` and ``read_conflicts`` pass 2\ :sup:`15`. No run
+reaches 2\ :sup:`32` events, so the saturation is not simulated.
+
 The bench cannot override parameters, so it tests the delivered value of
 ``EXPANDERS`` (2). The RTL was also run through the bench at 3 and 4.
 
@@ -649,26 +672,54 @@
 
 Mutants that survive the bench are listed below with the reason no port-level
 test reaches them. Each stays a known weakness. The draw is that of the
-frozen RTL (commit 1364097), where 28 of 30 mutants over all modules and 19
-of 20 in control logic are caught (two more control mutants are proven
-equivalent by the check itself).
+release 1.1 RTL, where 27 of 30 mutants over all modules and 19 of 20 in
+control logic are caught (two more control mutants are proven equivalent by
+the check itself). The draw of the frozen RTL (commit 1364097) caught 28 of
+30 and 19 of 20, and its survivors 6, 10 and 99 are numbered 6, 11 and 99
+here.
 
 ====== ================================================== ==========================================
 Number Mutant                                             Reason
 ====== ================================================== ==========================================
 6      age comparison threshold 32 changed to 34          stamps in flight span at most 30, so the
                                                           two thresholds never differ
-10     clock gate test pin inverted (bank 3 side          test_mode is 0 in every functional run,
+7      group term of bits 19 to 22 of ``full_writes``     changes the count only at a carry into
+       stuck at 0                                         bit 23, after 2\ :sup:`23` full commits in
+                                                          one interval
+11     clock gate test pin inverted (bank 3 side          test_mode is 0 in every functional run,
        capture gate)                                      and the gate then only loads a register
                                                           that no output reads in that cycle
 99     side read capture enable stuck at 1 (bank 0)       loads a register that no output reads then
 ====== ================================================== ==========================================
 
-The capture gating check of section 10.1 fails on mutants 10 and 99 at edge
+The capture gating check of section 10.1 fails on mutants 11 and 99 at edge
 1, in the first core reset (``make bench-faults``). The sign-off mutant check
 runs only the bench of design.json, on a flattened netlist, so both still
 survive there.
 
+Four mutants of the draw are in ``vrf_counters``, all in the carry terms and
+their kept buffers. Mutants 16 and 110 invert a term, which shows at the
+first carry out of the low three bits, and are caught. Mutant 106 holds the
+kept group term of bits 11 to 14 of ``full_reads`` at 0, which changes the
+count only when it carries into bit 15. The ``interval_long`` item of the
+ring_cases run takes ``full_reads`` past 40,000 in one interval and checks
+the snapshot exactly, and the mutant check catches 106 there.
+
+Mutant 7 is the same kind of fault eight bits higher, in ``full_writes``. It
+needs 2\ :sup:`23` full commits in one interval, at least 4.2 million edges
+(3.9 ms) at two commits an edge, far longer than any run. The counter proof
+covers it instead. ``make eco-formal`` proves by k-induction that, for any
+held count, each counter's next value for the snapshot and for the register
+is the held count plus the events of the edge, saturated at all ones, 0 in
+core reset and 0 in the register at a capture edge. The kept buffers are
+modelled as wires in the proof, so a group term stuck at 0 breaks the sum at
+the carry into bit 23.
+
+No run takes the saturating arm of a counter's sum, which is the one branch
+the runs leave uncovered. A mutant of that arm or of its all-ones constant
+would survive, because it shows only after 2\ :sup:`32` - 4 events in one
+interval. The same proof covers the saturation.
+
 11 Status
 =========
 
