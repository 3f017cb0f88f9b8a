.. ============================================================================
.. flow_clock_tree.rst
.. Clock tree and hold repair, stopped
.. ============================================================================

================================
Run Record: Clock Tree and Hold
================================

1 Cause
=======

The clock tree stage (``make cts``) built both trees and then stopped in hold
repair:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14020 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The first cause was the macros. With their clock pins hung on the leaf of
their pin registers, the two 25 fF clock pins of a side macro loaded that
leaf, and the macro clock came 114 ps after its write data registers. Each
macro now has a BUFx12 of its own beside its clock pin, driven from the net
that feeds the pin registers' leaf buffer, and the macro pins left the top of
the list.

The second cause is the gated clocks. The tree builder takes the 84 clock
gates as macro sinks and builds them a tree of their own, apart from the
1,028 ungated flops, from the root down. A path between a gated and an
ungated flop then shares no clock buffer, so the 5% derate falls on its whole
clock path, about 250 ps at FF, on top of up to 130 ps of spread between the
groups at SS.

2 Figures
=========

Hold at FF after the tree, before repair, is listed below.

===================================== ============ =========== ============
Tree                                  SI endpoints D endpoints Macro inputs
===================================== ============ =========== ============
Stock settings, macros on the leaf    3,150        2,622       1,342
Macro buffers, 20 sinks a cluster     3,095        1,981       1,315
The same without clock derates        1,743        238         826
===================================== ============ =========== ============

The last row is a diagnosis only: without the derate on clock paths, hold
TNS falls from -126 ns to -38 ns. Freeing the HB delay cells for repair still
took 21,087 buffers and left setup at -134 ps, so that was not kept.

3 Next steps
============

The chains are stitched before the tree, so half the failing endpoints are
scan inputs between flops of different clock gates. Ordering each chain by
its leaf clock net after the tree takes most of those away. The rest needs
the gated and ungated flops on one tree, so that paths between them share
its upper levels: an own trunk with the clock gates and the ungated leaves
as its sinks. Routing was not run.
