--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -687,3 +687,100 @@
 setup paths ran from the write ports' stage address into the merged lanes,
 which section 9 declares a multicycle path. The sign-off state of each
 check is listed in signoff/pending.
+
+12 Release 1.1 ECO
+==================
+
+Release 1.1 changes only the event counters (section 7 of the Interface
+Description) and is made on the frozen routed block. The RTL, bench and
+document changes are patches in eco/, applied to copies of the frozen
+files, and the copy is synthesized by the frozen synthesis script. A script
+on the frozen final database then replaces the changed cones and repairs
+the new logic, and the result has its own sign-off configuration.
+
+12.1 Changed logic
+------------------
+
+The changed endpoints are the D pins of the 224 counter bits and of
+snapshot bits 1 to 224, and the enables of the seven counter clock gates.
+Snapshot bit 0 (snapshot_valid) keeps its logic. A cone is the logic behind
+an endpoint back to registers, clock gates, macros and ports, which are
+found by name in both netlists. The table below gives the cones of both
+synthesized netlists, counted by eco/cones.py.
+
+=====================================  ===========  ===========
+Figure                                 Frozen RTL   Patched RTL
+=====================================  ===========  ===========
+changed endpoints                      455          455
+cells in the cones                     780          1,459
+start nets (registers and ports)       249          251
+=====================================  ===========  ===========
+
+The patched cones are larger because each counter bit gains a saturation
+term and a capture select, and each counter's carry terms pass through 14
+kept buffers (98 in all). Synthesized without them, the carry into the upper
+bits came out as a ripple of 20 gates, which took 940 ps at SS on the routed
+block and missed setup by 206 ps even with every gate in SLVT. With them the
+cones' synthesized paths end at 454 ps with ideal clocks and no wires. The
+change adds no register, so the scan chains and the clock tree stay as they
+are.
+
+12.2 ECO estimate
+-----------------
+
+The estimate below was made before any ECO run had finished, from the
+first count of the cones (776 cells in the frozen netlist's and 1,258 in
+that of the first patch, whose carry out came from the 33-bit sum), and
+the ECO configuration holds the ECO to its bounds. In the
+frozen flow the cell count grew by 14% from synthesis to sign-off (62,201
+to 71,073 cells in the closing run of commit 958aeb9) with buffers and
+hold cells, so the old cones in the routed block are taken 14% larger than
+synthesized. The new cones gain repair and hold buffers on the same scale.
+Each new cell drives one new net, and every start net gains pins and is
+routed again. No start cell may move or change size.
+
+==================  ========  =====
+Figure              Estimate  Bound
+==================  ========  =====
+cells removed       885       1,000
+cells added         1,450     1,600
+cells moved         0         0
+cells resized       0         0
+nets rerouted       1,750     2,000
+==================  ========  =====
+
+12.3 Patch of the release
+-------------------------
+
+The first ECO copied the patched cones whole. On the frozen block of
+release 1.1's first closing run it added 1,459 cells, removed 791 and
+rerouted 2,692 nets, over the bound above, since sign-off counts the nets
+of the removed cells as well. The release's ECO keeps the frozen increment
+instead and patches its outputs, which the changed endpoints' cones share
+with the patched RTL except where a counter overflows or restarts.
+
+The frozen next value of each counter bit drives the counter's D pin and
+the snapshot bit above it. An increment of at most 7 carries out of bit 31
+only when bits 31 to 3 of the counter are all ones and its low three bits
+carry, and bit 3 of the wrapped next value is then 0. The patch is
+therefore, for each counter:
+
+- overflow = bits 31 to 3 all ones, next bit 3 low, and not in reset;
+- snapshot D = next | overflow;
+- counter D = (next | overflow) & ~capture;
+- clock gate enable = frozen enable | capture.
+
+The reset term is snapshot bit 0's input, which is ~reset. The next
+value's bit 3 passes the frozen reset select and arrives last, so it meets
+the early terms only in the overflow's last gate. Each counter takes 78
+cells: six OR gates over the QN outputs of bits 3 to 31, an OR4, an OR2, a
+NOR2 and a NAND2 to an early term that holds ~reset, two NOR2 gates where
+that term meets bit 3 (one drives the 32 snapshot bits, the other the 32
+counter bits), an inverter of the capture, the enable's OR, and an OR and
+an OA21 for each bit. ~reset and the capture reach the seven counters
+through a buffer each, placed at their frozen drivers, so 548 cells in
+all. Every frozen net keeps a load, so no start cell is removed. The
+patch's nets are the 548 new ones and about 440 frozen ones whose pins
+change: the next values, the QN outputs of bits 3 to 31, the old enables,
+the capture and ~reset. Sign-off's equivalence check compares the result
+with the patched RTL's synthesis, and the bounds above stand.
