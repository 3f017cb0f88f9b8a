.. ============================================================================
.. handoff_views.rst
.. Hand-off views of commit 034a432 and their read-back
.. ============================================================================

=============================================
Run Record: Hand-off Views of Commit 034a432
=============================================

1 Run
=====

The hand-off folder was built by ``make THREADS=4 handoff`` on the databases
of the whole sign-off run of commit 034a432, with the views script and make
rules of commit 9cabc91. That run's technology set-up, stage databases,
reports and content stamps were copied into an empty build folder of this
branch, whose flow files up to the final stage are those of commit
034a432. Every stamp matched, so make redid only the views, the GDS and the
copy, in 16 minutes. The run's own build folder was only read.

The steps and their times are listed below.

==================================================== =======
Step                                                 Minutes
==================================================== =======
DEF, both netlists, abstract LEF, OpenRCX extraction 5
SDC of func and of shift, one session each           3
Liberty at SS, TT and FF, one session each           7
GDS and the hand-off folder                          1
==================================================== =======

The folder holds the GDS, the netlist and the netlist with supplies, the
abstract LEF, the three Liberty models, the SPEF, the two SDC files and
README.txt, which names each file and the commit. It names 955b09e-dirty,
the commit before 9cabc91 with the same changes not yet committed.

2 Timing models
===============

The earlier views read the full func SDC and then ``set_drive 0`` before
``write_timing_model``. ``set_drive`` does not remove a driving cell, so the
BUFx4_ASAP7_75t_L of the clock ports stayed in every arc. The models are now
written from the constraints without their ``set_driving_cell`` line. The
change of each kind of arc at SS against the views of the sign-off run
(``scripts/compare_models.py``) is listed below, in ps, over every pin.

======================= ===== ======== ======== ========
Arc                     Pins  Least    Mean     Most
======================= ===== ======== ======== ========
clock to output         1,049 -29.2    -24.4    -21.2
setup                   596   +22.9    +29.5    +35.9
hold                    596   -37.0    -30.6    -28.5
min clock tree path     2     -35.9    -35.6    -35.3
max clock tree path     2     -36.0    -34.9    -33.8
======================= ===== ======== ======== ========

At FF the changes are a third as large (clock to output -6.4 to -9.0 ps,
setup +8.5 to +12.5 ps) and at TT about half. The old models therefore gave
a parent a later output and a shorter setup time, and an optimistic hold
time by up to 37 ps at SS.

3 Read into OpenROAD
====================

``make handoff-read`` reads the kit's technology LEF, the abstract and the
SS and FF models into one OpenROAD session, with each model on its own
corner. It reported the lines below.

.. code-block:: text

    handoff_read: macro amethyst_vrf, class BLOCK, 159.732 x 233.280 um
    handoff_read: pin shapes SIGNAL M5: 27
    handoff_read: pin shapes SIGNAL M4: 1622
    handoff_read: pin shapes POWER M9: 11
    handoff_read: pin shapes GROUND M9: 11
    handoff_read: obstructions on M1 M2 M3 M4 M5 M6 M7 M8
    handoff_read: ss Liberty has 1651 pins, LEF 1651 with the supplies, 0 missing from the Liberty, 0 not in the LEF
    handoff_read: ss setup WNS 264.7 ps, hold WNS -242.8 ps
    handoff_read: ff setup WNS 550.1 ps, hold WNS -154.4 ps

The timing lines come from a parent netlist that the script writes, with
one instance of the block, every pin on a port of its own, zero outside
delays and propagated clocks but no clock tree. The block's clock pin is
then at the parent's clock edge, so each input must be held for the block's
insertion delay less its input path. The worst hold is at ``rd3_addr[0]``
at SS and at ``wb0_data[201]`` at FF, and ``wb0_valid`` needs 140.0 ps at
FF. The worst setup is at ``wb1_ready`` (672.4 ps from the clock pin at SS).
Integration Notes, section 4.3, draws the parent's clock from this.

In a first try the parent's clocks were ideal. OpenSTA then takes each
model's clock tree path off its clock-to-output arcs, and with both corners
loaded it took the SS figures at the FF corner as well. ``op2_valid`` came
out 13.9 ps after the clock at FF, against 113.9 ps in a session with the
FF model alone and 276.0 ps with propagated clocks. The script therefore
propagates the clocks.

``make handoff-route`` then places the abstract in a parent of its own
(195.840 x 250.560 um), puts every parent port on its edges and routes all
1,649 nets on M2 to M7 with four threads. With the block's origin at a
multiple of the track pitches the router ended without violation in 7
minutes. With the block moved to (20.088, 10.044) um, off the M5 grid, it
stopped at once.

.. code-block:: text

    handoff_route: parent 195.840 x 250.560 um, block at (17.280, 8.640) um
    handoff_route: 1649 nets routed, 0 violations

    handoff_route: parent 195.840 x 250.560 um, block at (20.088, 10.044) um
    [ERROR DRT-0073] No access point for u_block/clk (amethyst_vrf).

The obstruction over the whole outline on M4 and M5 therefore does not
keep the router from the pins, which lie under it at the die edge.

4 Read into OpenSTA
===================

``make handoff-read`` then times the hand-off netlist with its SPEF and the
func SDC in ``sta``, once with the SS and once with the FF Liberty of the
kit and the macros. ``check_setup`` reported no unconstrained endpoint,
unclocked register, loop or generated clock. The figures against sign-off's
of the same run are listed below, in ps.

============ ================= ================= ====================
Item         OpenSTA, hand-off Sign-off, 034a432 Worst path
============ ================= ================= ====================
setup, SS    +21.4             +22.1             ``wb0_valid`` to port 0's head gate enable
hold, SS     +13.5             +13.5             shift path into ``head_data_q[155]``
setup, FF    +216.7            +217.5            port 1's head gate enable
hold, FF     +8.2              +8.2              side macro write address of bank 1
============ ================= ================= ====================

The setup paths start at an input, whose delay is taken from the register
nearest the mean clock arrival. The func SDC of the hand-off names
``u_expander_pool.g_unit[1].u_expander.lanes[73]_reg/CLK``, chosen in its
own session. The 0.7 ps difference was not traced further. The clock
arrivals that OpenSTA reported are listed below.

.. code-block:: text

    handoff_sta: SS clk 12804 register clock pins, late arrival 319.7 to 425.0 ps, mean 394.2 ps
    handoff_sta: SS clk_ring 243 register clock pins, late arrival 202.1 to 220.5 ps, mean 216.6 ps
    handoff_sta: FF clk 12804 register clock pins, late arrival 188.1 to 250.5 ps, mean 232.8 ps
    handoff_sta: FF clk_ring 243 register clock pins, late arrival 115.7 to 129.6 ps, mean 126.9 ps

The ``clk`` range includes the macros' clock pins, whose earliest is the
319.7 ps of the clock report. The latest, 425.0 ps, equals the clock
report's latest register.

Each session warned four times that the SDC names a macro library of the
other corner (STA-0353). The mode session loads both corners' renamed copies
of the macros' typical view, and the macro derates are written for both, so
the derates of the loaded corner still apply. The filler and tap cells have
no Liberty and became black boxes (STA-0198).

5 Not checked
=============

The GDS was not read back, and no DRC or LVS ran on the hand-off folder. The
TT model and the shift SDC were written but not read. The parent's routes
were not checked against the block's GDS, and the block was placed in R0
only, with no supply connection from the parent. Every timing figure
through a macro is an estimate, since the macros have a typical view only.

6 Views of Commit a1cb6a4
=========================

``make handoff-read`` was run again, at two threads, in the clone of the
closing sign-off run of commit a1cb6a4, on that run's views. The OpenROAD
read gave the lines below.

.. code-block:: text

    handoff_read: macro amethyst_vrf, class BLOCK, 159.732 x 233.280 um
    handoff_read: pin shapes SIGNAL M5: 27
    handoff_read: pin shapes SIGNAL M4: 1622
    handoff_read: pin shapes POWER M9: 11
    handoff_read: pin shapes GROUND M9: 11
    handoff_read: obstructions on M1 M2 M3 M4 M5 M6 M7 M8
    handoff_read: ss Liberty has 1651 pins, LEF 1651 with the supplies, 0 missing from the Liberty, 0 not in the LEF
    handoff_read: ff Liberty has 1651 pins, LEF 1651 with the supplies, 0 missing from the Liberty, 0 not in the LEF
    handoff_read: ss setup WNS 267.8 ps, hold WNS -253.7 ps
    handoff_read: ff setup WNS 533.4 ps, hold WNS -156.2 ps

The worst hold in the parent without a clock tree is at ``rd3_addr[7]`` at
SS (253.7 ps), and at ``scan_in[0]`` among the inputs timed on
``clk_ring`` (106.4 ps). The OpenSTA read of the netlist with its SPEF and
func SDC gave the figures below against sign-off's of the same run, in ps.

============ ================= ================= ====================
Item         OpenSTA, hand-off Sign-off, a1cb6a4 Worst path
============ ================= ================= ====================
setup, SS    +24.6             +24.4             ``wb0_valid`` to port 0's head gate enable
hold, SS     +14.6             +14.6             shift path into ``head_data_q[176]``
setup, FF    +211.6            +211.4            port 0's head gate enable
hold, FF     +9.5              +9.5              ``skid_data_q[236]`` to ``head_data_q[236]``
============ ================= ================= ====================

.. code-block:: text

    handoff_sta: SS clk 12804 register clock pins, late arrival 307.6 to 423.7 ps, mean 390.6 ps
    handoff_sta: SS clk_ring 243 register clock pins, late arrival 199.6 to 216.9 ps, mean 213.7 ps
    handoff_sta: FF clk 12804 register clock pins, late arrival 181.3 to 259.3 ps, mean 229.7 ps
    handoff_sta: FF clk_ring 243 register clock pins, late arrival 114.6 to 128.1 ps, mean 125.3 ps

The 0.2 ps setup difference at SS and FF was not traced. ``make
handoff-route`` was not run on these views.


7 Views of Commit f50c4bc
=========================

``make handoff-read`` was run again in the clone of the closing and release
run of commit f50c4bc, on that run's views, beside the release run at
twelve threads. The OpenROAD read gave the lines below.

.. code-block:: text

    handoff_read: macro amethyst_vrf, class BLOCK, 159.732 x 233.280 um
    handoff_read: pin shapes SIGNAL M5: 27
    handoff_read: pin shapes SIGNAL M4: 1622
    handoff_read: pin shapes POWER M9: 11
    handoff_read: pin shapes GROUND M9: 11
    handoff_read: obstructions on M1 M2 M3 M4 M5 M6 M7 M8
    handoff_read: ss Liberty has 1651 pins, LEF 1651 with the supplies, 0 missing from the Liberty, 0 not in the LEF
    handoff_read: ff Liberty has 1651 pins, LEF 1651 with the supplies, 0 missing from the Liberty, 0 not in the LEF
    handoff_read: ss setup WNS 195.1 ps, hold WNS -249.4 ps
    handoff_read: ff setup WNS 507.0 ps, hold WNS -159.6 ps

The worst hold in the parent without a clock tree is at ``rd3_addr[5]`` at
SS (249.4 ps) and at ``wb0_data[206]`` at FF (159.6 ps), and at
``scan_in[0]`` among the inputs timed on ``clk_ring`` (105.1 ps at SS, 54.9
ps at FF). The OpenSTA read of the netlist with its SPEF and func SDC gave
the figures below against sign-off's of the same run, in ps.

============ ================= ================= ====================
Item         OpenSTA, hand-off Sign-off, f50c4bc Worst path
============ ================= ================= ====================
setup, SS    +12.0             +11.4             ``wb1_valid`` to port 1's head gate enable
hold, SS     +25.1             +25.1             shift path into ``head_data_q[179]``
setup, FF    +195.4            +194.5            port 1's head gate enable
hold, FF     +7.9              +7.9              shift path into ``head_data_q[131]``
============ ================= ================= ====================

.. code-block:: text

    handoff_sta: SS clk 12804 register clock pins, late arrival 314.4 to 435.2 ps, mean 395.7 ps
    handoff_sta: SS clk_ring 243 register clock pins, late arrival 198.5 to 216.5 ps, mean 213.7 ps
    handoff_sta: FF clk 12804 register clock pins, late arrival 186.6 to 260.8 ps, mean 234.3 ps
    handoff_sta: FF clk_ring 243 register clock pins, late arrival 113.8 to 128.2 ps, mean 125.3 ps

The setup differences of 0.6 ps at SS and 0.9 ps at FF were not traced.
``make handoff-route`` was not run on these views.
