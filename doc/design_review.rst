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
              and r8 of bank 0 at one edge. The side   arbitrated per bank, oldest first and port pipeline model, two ports and one bank
              macro has one write port, so one row     0 on a tie. The loser holds in its commit
              keeps its old base under a new tag.      stage, and only a granted commit is
                                                       bypassed.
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
R7   serious  At 6,100 to 6,500 um2 of cells, 50%      The main macros abut in one column         CI floorplan check (utilization, aspect,
              utilization and aspect 1.5 give a core   (187.2 um). Core size follows the          macro fit)
              about 200 um tall, while four macros     synthesized area, and a short core is met
              with 5 um gaps need 202.2 um.            by rearranging macros.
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
