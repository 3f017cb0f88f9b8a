.. ============================================================================
.. ir_side_macros.rst
.. Static IR drop at the side macros
.. ============================================================================

========================================
Run Record: Static IR Drop at the Macros
========================================

1 Miss
======

The sign-off run of commit 034a432 failed its static IR drop check at the
side macro of bank 1:

.. code-block:: text

   fail drop/VSS: 3.6741 % (at most 3), 25.7 mV at g_bank[1].u_bank.u_side_ram.u_macro (75.946, 140.16)
   fail drop/VDD: 3.1291 % (at most 3), 21.9 mV at g_bank[1].u_bank.u_side_ram.u_macro (75.946, 140.16)
   note: static, with ideal supplies: VSS over its 11 pin shapes on M9; VDD over its 11 pin shapes on M9

The drop was 2.44% in the run of commit 1364097, before the macros' supply
stacks were cut from the strap's full width to two via columns (commit
f0456ca) for M7.W.2.

2 Cause
=======

The current file of the check's own analysis shows where the drop lies. The
analysis charges each side macro with 7.9 mW and each main macro with
11.1 mW. A side macro's 11.3 mA enters through its 19 M4 supply pins of each
net, each crossed by one strap, and every one of the 19 stacks carries the
same current:

.. code-block:: text

   M4,73.1200,140.1600,M5,73.1200,140.1600,5.928e-04
   M8,73.0630,140.1600,M9,73.1200,140.0800,5.928e-04
   M4,73.1200,140.1600,M4,75.9460,140.1600,5.928e-04

With the check's resistances a two-column stack from M4 to M9 is 23.2 ohm
(13.7 mV at 0.59 mA), the M4 run from the stack to the macro's connection
14.3 ohm (8.5 mV), and the straps about 3 mV. The worst standard cells,
in the bank channel and beside the side macros, were at 15.5 mV (VSS) and
14.0 mV (VDD).

3 Fix
=====

The macro stacks are five columns wide (``pdn(macro_columns)``, commit
5677350). That brings a stack to 9.3 ohm and the estimate at the side
macros to about 17 mV (2.5%) on VSS and 13 mV (1.9%) on VDD. Five columns at
the 114 nm cut pitch leave M7 pads of 0.488 um, inside M7.W.2's 640 nm. The
rails keep two-column stacks, so that the tracks under the straps stay free.
The derivation by column is in the specification, section 8.3.

4 Result
========

The closing run of commit f03aa4e passed the check at the same macro:

.. code-block:: text

   pass drop/VSS : 2.851 % (at most 3), 20 mV at g_bank[1].u_bank.u_side_ram.u_macro (75.946, 140.16)
   pass drop/VDD : 2.1563 % (at most 3), 15.1 mV at g_bank[1].u_bank.u_side_ram.u_macro (75.946, 140.16)

================ ============ ============ ==========
Run              VSS          VDD          Stacks
================ ============ ============ ==========
1364097          2.44%        not kept     full width
034a432          3.67%        3.13%        2 columns
f03aa4e          2.85%        2.16%        5 columns
================ ============ ============ ==========

VSS came out 2.5 mV above the estimate, so the block uses 2.85% of the 3%
and leaves 0.15% to the chip, not the 0.5% that the specification's
section 8.3 aims at. The same run failed DRC on the new stacks. Their M5
pads are 0.480 um wide, 20 times the 24 nm minimum width, and the deck
forbids an M5 width that is an even multiple of it:

.. code-block:: text

   fail rule/M5.W.3: 75 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (73.12, 126.31) in amethyst_vrf, (77.12, 180.50) in amethyst_vrf, (77.12, 180.56) in amethyst_vrf and 72 more; stock blocks have none

The markers lie on the side macros' straps (x = 73.12 and 77.12 um). Both
misses stay open. A sixth column is not possible: its M5 pads would be
0.594 um, and M5.W.2 allows at most 480 nm. The next grid keeps five
columns and sets their cuts 0.112 um apart across the stack, which gives
M5 pads of 0.472 um (not a multiple of 24 nm) and M7 pads of 0.480 um with
the same number of cuts, so the drop should stay near 2.85%. A klayout run
of the deck's M4 to M9 and V4 to V8 rules on that grid alone (5_pdn GDS,
before placement) reported no M5.W.3 and no M7 width marker. It did report
M8.W.2 (14,260), M8.W.3 (2,212), V7.M8.AUX.2 (7), V4.M5.AUX.2 (3),
V6.M7.AUX.2 (3), V5.M6.AUX.2 (2), M8.S.8 (2) and M9.S.8 (2), none of which
sign-off's DRC named in the run of f03aa4e; the same subset on the old grid,
which would tell whether they are new, was started and did not finish. A second
strap of each net over the side macros would halve the M4 run, which is now
the larger part; it has not been run.

5 Cut Pitch of the Macro Stacks
===============================

In the closing run of commit a1cb6a4 the macro stacks' cuts stood 0.112 um
apart across the stack (commit a05d1fd). Sign-off's deck found no judged
marker on the 77 windows it drew, against 75 M5.W.3 markers on f03aa4e's,
and its only failing item was the pending row, which commit 5fc2bf5
removes. The static drop came out as before, 2.85% (20.0 mV) on VSS and
2.16% (15.1 mV) on VDD at the side macro of bank 1, since the number of
cuts did not change. The DRC miss is closed. The drop is within the 3%,
but the block uses 2.85% of it and leaves 0.15% to the chip, not the 0.5%
that the specification's section 8.3 aims at; the second strap over the
side macros, which would shorten the M4 run, has not been run.


6 Four Straps over the Side Macros
==================================

The specification gives the block 2.5% of the 3% limit, and the limits file
now holds sign-off to it (``ir_drop_pct = 2.5``). The closing run of commit
1a966fb gave 2.85% (20.0 mV) on VSS and 2.16% (15.1 mV) on VDD at the side
macros, so the block missed its share on VSS.

The five-column estimate of section 3 (17 mV) was 3 mV short because one
layer of the stack is not five columns wide. The vias of the old grid,
written by the old ``flow/pdn.tcl`` on the 4_taps database of commit
dc4f7bb's synthesis, are listed below for one VSS stack of bank 3's side
macro:

.. code-block:: text

   VIA45_1_5_114_112            5 cuts
   via5_6_24_32_1_1_112_114     1 cut
   via6_7_1600_96_1_5_112_114   5 cuts
   via7_8_1600_96_1_5_112_114   5 cuts
   via8_9_1600_96_1_5_112_114   5 cuts

With the check's resistances a five-column stack is therefore 2.4 + 11.8 +
1.6 + 1.6 + 1.3 = 18.7 ohm, not 9.3. A VSS pin's current of 0.59 mA (11.3 mA
over 19 pins) through that stack and 2.8 um of M4 (14.3 ohm) drops 19.5 mV,
within 0.5 mV of the check's figure.

Commit dc4f7bb puts four straps over each side macro in place of one pair:
VSS, VDD, VSS, VDD, 0.8 um wide at a 2.4 um pitch, so that each pin has a
stack of its net on both sides of the macro's centre. pdngen shaped the
result:

- With 1.6 um straps 1.2 um apart it left out the VSS straps without a
  message. Two straps alone were kept at 2.4 um and left out at 1.04, 1.2,
  1.6 and 2.0 um, so four 1.6 um straps cannot lie over the 8.17 um pins.
- With 0.8 um straps at a 2.0 um pitch it removed 76 of the macro stacks'
  vias (PDN-0195), and at 1.8 um the connectivity check failed.
- At a 2.4 um pitch centred on the macro, and shifted 0.24 um east or west,
  the two outer straps lost every via to the pins (72 or 76 lines of
  PDN-0195). Shifted 0.4 um west, all four kept them: the west VSS strap
  overhangs the pins' west ends and its stacks have four columns, the
  others five. That is the committed grid, and its 5_pdn stage reports all
  shapes of both nets connected and no removed via.

The estimate for the committed grid, by the same resistances, is listed
below. Each path is a stack and the M4 run from it to the macro's centre
(75.946 um), and the two paths of a pin are in parallel.

===== ============================ ============ ========= =============
Net   Stacks, from the centre      Paths        Parallel  Drop
===== ============================ ============ ========= =============
VSS   -3.86 um (4 cuts), +0.77 um  40.0, 22.6   14.4 ohm  8.6 mV, 0.59 mA
VDD   -1.63 um, +3.17 um           26.9, 34.8   15.2 ohm  9.5 mV, 0.63 mA
===== ============================ ============ ========= =============

With the half millivolt that the old grid's figures leave to the rest of
the path, that is about 9 mV (1.3%) on VSS and 10 mV (1.4%) on VDD. The
main macros were not estimated again: their two straps of each net carry
0.26 mA a pin (15.8 mA over 61 pins).

7 Result
========

The closing run of commit dc4f7bb (run record Counter Patch of Release 1.1,
section 6) passed the check at the 2.5% share on both configurations:

.. code-block:: text

   pass drop/VSS : 1.4824 % (at most 2.5), 10.4 mV at clkbuf_macro_2_main (52.272, 116.1)
   pass drop/VDD : 1.6353 % (at most 2.5), 11.4 mV at delaybuf_12_clk (82.674, 142.29)
   note: static, with ideal supplies: VSS over its 13 pin shapes on M9; VDD over its 13 pin shapes on M9

Those are the frozen block's lines; the ECO's block gave 11.5 mV (1.6363%)
on VDD at the same cell. The side macros are no longer the worst points.
The check's voltage files give them 8.4 mV on VSS and 9.6 mV on VDD, against
the estimate's 8.6 and 9.5 mV, and its current file splits each VSS pin's
0.59 mA into 0.21 mA through the west stack and 0.38 mA through the east
one. The main macros dropped 7.6 mV on VSS and 8.1 mV on VDD.

================ ============ ============ ==================================
Run              VSS          VDD          Side macro grid
================ ============ ============ ==================================
a1cb6a4, 1a966fb 2.85%        2.16%        one 1.6 um pair
dc4f7bb          1.48%        1.64%        two 0.8 um straps of each net
================ ============ ============ ==================================

The block now uses at most 1.64% of the 3% and leaves 1.36% to the chip's
grid. The worst standard cells stand in the bank channel beside bank 2's
main macro (VSS) and east of bank 1's side macro (VDD). The rails' stacks
were not changed, and their vias were not listed.
