.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their coverage
.. ============================================================================

==========================
Amethyst-VRF Design Review
==========================

1 Result
========

The plan was worked through with concrete cases before any design work:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
fault below was shown by a failing case, and the plan was changed as the fix
column says. No requirement was eased.

The findings are listed below with the test or run that covers each one.

==== ======== ======================================== ========================================== ==========================================
Item Severity Failing case                             Fix                                        Covered by
==== ======== ======================================== ========================================== ==========================================
R1   serious  Four reads every cycle on r0 to r3 and   Bank ports are granted separately by the   bench run ``test=starve``; write pipeline
              a partial write to r5 whose old value is winning read's tag. A write refused at     model, bounded wait
              affine. Writes got a bank port only when 16 edges takes its port and the read that
              no read used the bank, so the write      loses returns ``opM_conflict``.
              never read its old value and the port
              stopped.
R2   serious  Both ports commit affine values to r4    The side write port and the main port are  bench run ``test=collide``; write
              and r8 of bank 0 at one edge. The side   arbitrated per bank, oldest first and port pipeline model, two ports and one bank;
              macro has one write port, so one row     0 on a tie. The loser holds in its commit  bench run ``test=review``, item
              keeps its old base under a new tag.      stage, and only a granted commit is        ``age_order``; ``make
                                                       bypassed.                                  bench-fault-commit-tail-stamp``
R3   minor    rd0 reads r4, rd1 r8 and rd2 r4. One     The lowest-numbered valid port wins the    bench run ``test=collide``, including
              rule made rd2 a loser, another served    bank, and every port on the winner's       four ports on one bank and four
              it.                                      register is served. Expansion units go to  compressed reads at EXPANDERS below 4
                                                       banks in bank order.
R4   serious  With asynchronous resets and two-flop    Both resets are synchronous to their own   bench runs ``test=core_reset`` and
              synchronizers, a read one or two edges   clocks, timed as inputs and registered     ``test=ring_reset``, with an access at
              after reset release got neither data nor once. The first cycle after each reset is  the first edge after each reset
              a conflict. Ring segments left reset on  fixed in the Interface Description,
              different ring edges.                    section 8.
R5   serious  A write handshake completed at the edge  ``wbN_ready`` is low from just after the   bench run ``test=core_reset``, which
              at which reset cleared the input buffer, edge that first samples ``rst_n`` low.     checks which writes commit and which are
              so the write was lost without a done     Writes not committed by that edge are      dropped
              pulse.                                   dropped without ``wbN_done``, as stated.
R6   serious  A core reset alone cleared the capture   Toggles and synchronizers are not cleared  ring handshake model under every order
              acknowledge while the ring held its      like other registers. The core's           of resets; bench runs ``test=core_reset``
              request, so a second snapshot was taken  acknowledges follow the synchronized       and ``test=ring_reset`` with capture and
              mid-shift. A ring reset flipped the      requests, and the ring keeps its request   update during each reset, and the cases
              update request.                          toggles through its own reset and ignores  run's ring cases
                                                       a late acknowledge.
R7   serious  At 6,100 to 6,500 um2 of cells, 50%      The main macros stand in one column with   CI floorplan check (utilization, aspect,
              utilization and aspect 1.5 give a core   0.48 um gaps (188.6 um), which clear the   macro fit, gaps)
              about 200 um tall, while four macros     M4 spacing at their lowest output pins.
              with 5 um gaps need 202.2 um.            Core size follows the synthesized area,
                                                       and a short core is met by rearranging
                                                       macros.
R8   serious  Requests registered in the west strip    Each bank stripe has its own copy of the   placed timing at SS with scan flops,
              travelled about 180 um to bank 0's tags  four request registers. Expansion-unit     E1 paths in the placement run record
              and back to its macro pins inside E1,    allocation moves to the E2 cycle.
              leaving no margin.
R9   serious  ``wbN_ready`` followed this cycle's bank ``wbN_ready`` leaves a register in the     placed and routed timing of the
              grant, about 620 ps against a 489 ps     west strip and depends only on the         ``wbN_ready`` outputs
              budget.                                  port's two-entry input buffer.
R10  serious  ``scan_out`` is driven by a chain-end    The 5 ns scan budget applies in shift      sign-off timing in both modes
              flop in functional mode too, and a 5 ns  only. In functional mode ``scan_out`` is
              budget against 937 ps fails by 4.4 ns.   timed against ``clk`` or carries a
                                                       per-port exception with its reason.
R11  minor    Drawn columns were narrower than the     Column widths come from the LEF, and the   placed bank-channel density in the
              macros, and a 14 um channel held 662 pin channel is 18 um wide.                     floorplan run record
              registers and about 1,700 hold buffers
              at about 68% density.
==== ======== ======================================== ========================================== ==========================================

2 Findings After the RTL
========================

Six further cases were worked through against the RTL, the bench and the
flow. The status column gives the state at the bench runs named in the last
column: fixed (the design was changed), already handled (the design met the
case as it stood), not built yet, or still open.

The findings are listed below.

==== ======== =============== ======================================== ========================================== ==========================================
Item Severity Status          Failing case                             Fix or reason                              Covered by
==== ======== =============== ======================================== ========================================== ==========================================
R12  serious  already handled r4 is uniform, a full-mask write of a    None needed. A full commit waits while the bench run ``test=review``, item R12: one
                              full value to r4 is ready to commit, and bank's winner reads its register, and only read at ``a+2`` and reads at every edge,
                              rd0 reads r4 with its tag lookup in the  compressed commits are bypassed. When rule old value uniform, affine and full; ``make
                              same cycle. If the write took the main   5 grants the commit, the read returns      bench-fault-commit-not-held``
                              port and the bypass gave the read the    ``opM_conflict``.
                              new tag, the read would use the macro
                              while it is written and return stale
                              data without a conflict.
R13  serious  fixed           A core reset set the applied enables to  The shadow has a valid bit, and after      bench run ``test=ring_cases``, items R13a
                              all 1 while the ring still held its last every core reset the core asks for a       to R13d: update and capture in core reset
                              update, so compression and counting came reload through the update handshake.       at four phases, capture in reset, core
                              back on after every core reset, and an   ``wbN_ready`` stays low until the reload   reset after an update to 010 with the
                              update seen during the reset was lost.   is applied. A shadow cleared by a ring     counters between ``X+1`` and ``A``, ring
                                                                       reset reloads all 1.                       reset then core reset; run ``test=cases``,
                                                                                                                  cases 14 and 15
R14  serious  fixed           A ring reset one to four ring edges      Four-phase level handshakes replace the    bench run ``test=ring_cases``, items R14a
                              after an update and a capture at ``K``,  toggles of R6. A ring reset clears both    and R14b; runs ``test=ring_reset`` and
                              and a core reset inside a ring reset.    request levels and the shadow, a request   ``test=cases``, cases 10 to 13, 16 and 17
                              The update must still apply, no second   starts only on an idle handshake, and no
                              request may reach the core, the          reload starts inside a ring reset.
                              abandoned capture must not load the
                              segment, and the reload must wait for
                              the ring reset to end.
R15  serious  not built yet   Timing up to placement rests on the      Layer RC of the routed nets is compared    layer RC correlation and stage margin
                              flow's per-layer resistance and          with extraction, and each stage's slack    checks (scripts/layer_rc and
                              capacitance and on the margin each stage with its margin. Neither check has run on  scripts/stage_margins)
                              leaves for the next. If either is off,   the routed block yet.
                              the placed margins do not hold after
                              routing and extraction.
R16  serious  already handled Both ports hold ``wbN_valid`` high       None needed beyond R5. ``wbN_ready`` is    assertion in every bench run: no handshake
                              across the first edge ``R`` of a core    the buffer's flag ANDed with the           at edges ``R+1`` to ``X``; bench run
                              reset. A ``wbN_ready`` register falling  registered reset, so it is low from just   ``test=review``, item R16; ``make
                              one edge after the internal reset would  after ``R``. Writes accepted up to ``R``   bench-fault-late-ready``
                              complete a handshake at the edge that    and not committed there are dropped
                              clears the input buffer, and the write   without ``wbN_done``.
                              would be counted but never stored.
R17  minor    fixed           A core reset ends and the ring starts    A ``ring_update`` sampled while the update bench run ``test=ring_cases``, item R17:
                              the reload update at ring edge ``K``. A  handshake is busy loads the shadow and is  updates at ``K+1`` to ``K+5`` after a
                              ``ring_update`` sampled at ``K+1`` to    held. The held update starts a handshake   reload and after an update, and at
                              ``K+5`` is ignored as for any update in  at the first idle edge, ``K+6`` for a      ``K+12``, with the edge of each change
                              progress, so that update is lost without handshake started at ``K``, and the core   read from a write at every edge; run
                              notice to the ring side.                 applies the last value (Interface          ``test=core_reset``, ring edge 60; run
                                                                       Description, section 7.2).                 ``test=cases``, case 15; ``make
                                                                                                                  bench-fault-update-ignored``
==== ======== =============== ======================================== ========================================== ==========================================

3 Runs
======

Every bench run passes on the RTL of commit 5dcac8c, which has the four-phase
ring handshakes, and the sign-off bench and coverage check passes with 100%
of lines and branches (``signoff run --only bench,coverage``). The results
below are from the runs ``test=review``, ``test=ring_cases`` and
``test=cases`` with seed 1.

The R17 results come from the RTL with held updates, of commit cd17989.
On it every bench run passes (``make bench``), the
sign-off bench and coverage check passes with 100% of 432 lines and 118
branches, and the mutant check catches 28 of 30 mutants drawn over all
modules and 19 of 20 in control logic (``signoff run --only mutants``). The
survivors are a bit of the sequence-age constant in the request order, an
inverted test pin of one clock gate, and the bank 0 side read enable stuck
at 1. No port-level test reaches them, for the reasons given in the
specification, section 10.2. In the table ``k`` is the
first ``clk`` edge after the ring edge that starts a handshake.

============================================ ====================================================
Case                                         Result
============================================ ====================================================
R12, one read at ``a+2``                     commit held to ``a+4``, read returns the previous
                                             value for every old form
R12, reads at every edge                     commit at ``a+19``, one ``opM_conflict`` for the
                                             read sampled at ``a+18``
R13a, update in core reset                   reload applies 110 at ``A`` in all four rounds,
                                             first write at ``A+1`` stored full
R13c, core reset after an update to 010      four compressed reads counted between ``X+1`` and
                                             ``A``, none after
R14b and case 17, core reset in a ring reset reload starts at ring edge ``X+1`` of the ring reset
case 15, core reset of 300 edges             six reloads started in the reset, one applied at
                                             ``A``, and an update seven ring edges after the
                                             reload's start applied from its own handshake, first
                                             write stored uniform accepted at ``k+1``
R16, both rounds                             writes accepted at ``R-2`` to ``R`` dropped, first
                                             write accepted at ``A+1``
R17, reload at ``K`` after a core reset,     one held update started at ``K+6`` applies 101 of
updates at ``K+1`` to ``K+5``                ``K+5``, first write stored uniform accepted at
                                             ``k+1`` of that handshake
R17, update at ``K``, updates at ``K+1`` to  000 of ``K`` applied, then 101 of ``K+5`` from the
``K+5``                                      held update at ``K+6``, each change first seen on
                                             the write accepted at ``k+1``
R17, both rounds, update at ``K+12``         started at ``K+12`` itself and applies 110, so no
                                             second handshake followed the held one
``test=core_reset``, ring edge 60            update held in the reload of ring edge 57, started
                                             at 63 inside the core reset, its 000 applied by the
                                             reload at ``A``
============================================ ====================================================

Each bench check written for these cases was also run on a bad input kept in
tests/cases. ``make bench-faults`` applies each patch to a copy of the RTL and
expects the named failure, which every target sees.

===================================== ============================================== ========================================
Target                                Bad input                                      Failure expected and seen
===================================== ============================================== ========================================
``bench-fault-late-ready``            ``wbN_ready`` taken from the buffer register   assertion at ``R+1`` in item R16
                                      alone, so it falls one edge late
``bench-fault-commit-not-held``       full commit to the winner's register granted   rule violation on rd0's read of r4 in
                                      without waiting                                item R12
``bench-fault-update-ignored``        ``ring_update`` on a busy update handshake     ``op3_uniform`` 0 for a uniform write
                                      neither loads the shadow nor is held, the rule after the held update in item R17
                                      before R17
``bench-fault-commit-tail-stamp``     port 1's commit taken from the tail slot with  wb0's younger full commit to r12 ahead
                                      bit 0 of its age stamp set, so that it ties    of wb1's older one to r8 in item
                                      with port 0's next write                       ``age_order``
``bench-fault-side-capture-test-pin`` bank 3's side capture gate with its test pin   bank 3 side capture clock pulsed with
                                      inverted, so it passes every edge in           no side macro read an edge earlier, in
                                      functional mode                                run ``test=workload``
``bench-fault-side-capture-enable``   bank 0's side capture enable stuck at 1        bank 0 side capture clock pulsed with
                                                                                     no side macro read an edge earlier, in
                                                                                     run ``test=workload``
===================================== ============================================== ========================================

4 Release 1.1 Counter ECO
=========================

The plan for the counter change of release 1.1 was worked through in the
same way. The event counters become interval counters that saturate and
restart at each capture edge (Interface Description, section 7.1), made as
an ECO on the frozen routed block. The findings are listed below with the
test or run that covers each one.

==== ======== ======================================== ========================================== ==========================================
Item Severity Failing case                             Fix                                        Covered by
==== ======== ======================================== ========================================== ==========================================
E1   serious  Four full reads an edge from a core      Each counter restarts at 0 after the       ``make eco-formal``; bench run
              reset and a capture every 0.5 s.         capture edge, and the snapshot still takes ``test=ring_cases`` on the patched RTL,
              ``full_reads`` saturates at 1.006 s, the the value after that edge, so all ones     items ``interval_traffic``,
              capture at 1.5 s shows 27 million reads  marks an overflowed interval. A capture    ``interval_core_reset`` and
              instead of 2.134e9, and every later      that a ring reset discards loses its       ``interval_ring_reset``, which fail on
              interval shows 0 until a core reset.     interval, as the Interface Description     the wrapping RTL
                                                       says.
E2   serious  A counter that holds its old value at    One exact property on both next values of  ``make eco-formal`` and ``make
              the carry, or one that saturates after   every counter (0 in reset, else the        eco-formal-faults``: the proof fails on
              the reset select, passes "never          smaller of the old value plus the masked   the wrapping RTL, a counter held at the
              decreases", "stays at all ones" and "sum events and all ones, and 0 for the         carry, saturation after the reset select
              below the carry", the bench and          counter at a capture edge), proved by      and a gate shut at capture
              equivalence.                             k-induction through the real clock gate.   (tests/cases/counters_*.patch); CI and
                                                                                                  ``make signoff`` run both
E3   serious  With no design file of its own, the ECO  The ECO configuration has its own design   the ECO configuration's sign-off run in
              configuration reads the wrapping         file (eco/design.json) naming the patched  ``make signoff``; CI runs its lock,
              counter's RTL, so its RTL check fails    copies, and restates the frozen            design, bench, coverage and mutant
              and the bench, coverage and mutants      configuration's macros, modes, port        checks on the copies
              never see the patched RTL.               budgets, scan and latch entries.
E4   minor    Editing the reference model in tb/       The model's, the bench's and the           the frozen block rebuilt by ``make
              changes release 1.0's bench.             documents' changes are patches in eco/     signoff`` of commit dc4f7bb and signed
                                                       applied to copies, with the RTL's.         off on its own configuration (run record
                                                                                                  Counter Patch of Release 1.1, section 6)
E5   minor    ``make signoff`` runs the scan flush on  The scan flush on the ECO's netlist, the   ``make eco-own-checks`` in ``make
              the frozen chains' database and the X    X check on the patched RTL, the clock      signoff`` of commit dc4f7bb, all passed
              check on design.json's RTL, while the    report and the SLVT share on the ECO's
              ECO rewires the D inputs of 449 scan     block run in ``make signoff``.
              flops.
==== ======== ======================================== ========================================== ==========================================
