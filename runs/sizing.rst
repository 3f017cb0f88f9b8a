.. ============================================================================
.. sizing.rst
.. First synthesis cell counts by expansion units
.. ============================================================================

=========================================
Run Record: First Synthesis and EXPANDERS
=========================================

1 Purpose
=========

The number of read expansion units is the parameter that moves the size most.
It was set from the first synthesis of the full RTL, with scan-ready flops
and the RTL's clock gates, to the value whose cell count comes nearest to the
planned 50,000.

2 Runs
======

Each count is from ``flow/synth.tcl`` on the full RTL as first assembled,
shortly before commit ``0002cb2``, with ``-G EXPANDERS=N`` given to ``read_slang`` and nothing
else changed. The Yosys ``stat`` excerpts are kept in ``expanders_N.txt``
beside this record.

The counts are listed below.

========== ======== ======== =========== ================
EXPANDERS  Cells    Flops    Clock gates Chip area (um2)
========== ======== ======== =========== ================
2          51,555   13,161   80          14,615
3          54,056   13,581   82          14,968
4          55,895   13,967   84          15,109
========== ======== ======== =========== ================

The chip area includes the eight macros (6,070 um2 of main and 917 um2 of
side macro area in the Liberty views). Three units save little over four,
because the pool's bank multiplexers are added ahead of the units.

3 Decision
==========

``EXPANDERS`` is 2, at 51,555 cells, 3% over the planned 50,000. No smaller
value is allowed, so the count stands as the nearest. With two units the
slice serves two compressed reads per edge, and four reads per edge of full
registers, which the workload run measures.

4 Later Synthesis
=================

The synthesis script was then changed to map adders as Kogge-Stone trees and
to map for delay, since the first mapping left the expansion units' adders
344 ps short at placement (run record Adders and the ABC Script). With that script the
same RTL at ``EXPANDERS`` 2 gives 60,870 cells, of which 5,608 are ABC
buffers that the floorplan stage removes (run record Placement at SS). The
counts at 3 and 4 were not measured again. Each extra unit only adds cells,
so 2 stays the nearest value.
