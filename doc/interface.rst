.. ============================================================================
.. interface.rst
.. Amethyst-VRF port and register behaviour
.. ============================================================================

==================================
Amethyst-VRF Interface Description
==================================

1 Overview
==========

Amethyst-VRF is one slice of a shader core's vector register file. It holds
256 registers of eight 32-bit lanes in four banks, and serves four read ports
and two writeback ports on the core clock ``clk``. A register is stored in one
of three forms, given by its tag.

The register number ``r`` selects bank ``r[1:0]`` and row ``r[7:2]``. Lane
``k`` of a 256-bit vector is bits ``32k+31`` to ``32k``. All lane arithmetic is
modulo 2\ :sup:`32`.

The tag codes are listed below.

======== ==== ============================================================
Tag      Code Stored value
======== ==== ============================================================
uniform  0    base in the side macro, stride 0; every lane equals base
affine   1    base and stride in the side macro; lane k is base + k * stride
full     2    eight lanes in the main macro
(unused) 3    never written
======== ==== ============================================================

The sizing parameter ``EXPANDERS`` (2 to 4) is the number of read expansion
units. Its value in the delivered RTL is given in the specification.

2 Notation
==========

Every port is synchronous to ``clk`` except the ring ports, which are
synchronous to ``clk_ring``. Edge ``t`` is the ``t``-th rising edge of the
port's clock. An input is *sampled at edge t* when its value just before edge
``t`` is taken. Every output is driven from a register and changes just after
an edge, so an output that is *set at edge t* is sampled by the receiver at
edge ``t+1``.

3 Ports
=======

The ports are listed below by edge of the block. Widths not given are 1 bit.

====== ================== === ===== ==================================================
Edge   Port               Dir Width Function
====== ================== === ===== ==================================================
west   wb0_valid          in        port 0 write request
west   wb0_ready          out       port 0 can accept a write
west   wb0_addr           in  8     port 0 register number
west   wb0_mask           in  8     port 0 lane mask, bit k enables lane k
west   wb0_data           in  256   port 0 lanes
west   wb0_done           out       port 0 write committed
west   wb1_*              \   \     port 1, the same six ports
west   rd0_valid          in        read port 0 request
west   rd0_addr           in  8     read port 0 register number
west   rd1_* to rd3_*     \   \     read ports 1 to 3, the same two ports
east   op0_valid          out       read port 0 result present
east   op0_data           out 256   read port 0 lanes
east   op0_uniform        out       read port 0 register is uniform
east   op0_conflict       out       read port 0 request was not served
east   op1_* to op3_*     \   \     read ports 1 to 3, the same four ports
north  clk                in        core clock, 937 ps
north  rst_n              in        core reset, active low, synchronous to clk
north  clk_ring           in        ring clock, 10 ns, asynchronous to clk
north  rst_ring_n         in        ring reset, active low, synchronous to clk_ring
north  ring_in            in        ring serial input
north  ring_shift         in        shift the ring segment one bit
north  ring_capture       in        request a snapshot of the counters
north  ring_update        in        apply the segment's enable bits
north  ring_out           out       ring serial output
north  scan_in            in  8     scan chain inputs
north  scan_out           out 8     scan chain outputs
north  scan_en            in        scan shift enable
north  test_mode          in        test mode
====== ================== === ===== ==================================================

4 Writes
========

4.1 Handshake
-------------

A write on port N is *accepted* at edge ``a`` when ``wbN_valid`` and
``wbN_ready`` are both sampled high at ``a``. ``wbN_addr``, ``wbN_mask`` and
``wbN_data`` are sampled at the same edge. ``wbN_ready`` is set from the state
of the port's two-entry input buffer and from the reload that follows a core
reset (section 7.5). It is high while the buffer has a free entry and no
reload is pending, and it never depends on ``wbN_valid`` of the same cycle.
With no contention a port accepts one write at every edge.

4.2 Value written
-----------------

The value of a write is merged from the register's previous value. Lane k of
the new value is ``wbN_data`` lane k where ``wbN_mask[k]`` is 1, and the
previous value's lane k elsewhere. The previous value is the one left by the
write to the same register accepted last before this one, so writes to one
register take effect in acceptance order. Of two writes accepted at one edge,
port 0's is the earlier. A mask of 0 writes the previous value again.

The merged value ``v`` is then stored in one of the three forms. The stride is
``s = v1 - v0``.

============================================================== ===========
Condition (applied enables, section 7)                         Tag stored
============================================================== ===========
compress_enable is 0                                           full
every lane ``vk = v0 + k*s`` and ``s = 0``                     uniform
every lane ``vk = v0 + k*s``, ``s != 0``, affine_enable is 1   affine
otherwise                                                      full
============================================================== ===========

A write that is in flight while the applied enables change is stored in the
form that either setting gives. The value read back is the same in every form.

4.3 Commit and done
-------------------

A write *commits* at the edge ``C`` at which its tag and its macro write take
effect. ``wbN_done`` is set high at ``C`` for one cycle, so the receiver samples
it high at ``C+1``. Port N gives exactly one ``wbN_done`` pulse for each of its
accepted writes, in acceptance order, except for writes dropped by a core reset
(section 8). At most one write per port commits at an edge. The time from
acceptance to commit is not fixed. A full-mask write with no contention
commits at ``C = a+3``, and a partial write takes longer, since it reads the
previous value first.

A write to register r commits only after every earlier write to r (section 4.2)
has committed, so two writes to one register never commit at the same edge.

4.4 Visibility
--------------

A read sampled at edge ``n`` returns the value of the last write to its register
that committed at an edge ``C <= n+1``. In terms of the done pulse, sampled high
at edge ``D = C+1``:

======================================== ==============
Read sampled at                          Returns
======================================== ==============
``D-3`` or earlier                       previous value
``D-2`` or later                         new value
======================================== ==============

The collector may therefore issue a dependent read at the edge at which it
samples ``wbN_done`` high.

5 Reads
=======

5.1 Latency
-----------

A read on port M is *sampled* at edge ``n`` when ``rdM_valid`` is high there.
Its result is set at edge ``n+7``. ``opM_valid`` is high for exactly that one
cycle, for every tag and for every outcome, so the receiver samples it at
``n+8``. A read port can be used at every edge.

5.2 Result
----------

With ``opM_conflict`` low the read is *served*. ``opM_data`` holds the
register's value (section 4.4), and ``opM_uniform`` is 1 exactly when its tag
is uniform. A uniform register returns base in every lane.

With ``opM_conflict`` high the read is not served. ``opM_data`` and
``opM_uniform`` keep the values of the port's last served read. The collector
issues the read again.

``opM_conflict`` is low whenever ``opM_valid`` is low. A register not written
since the last core reset has tag uniform, so it returns ``opM_uniform`` 1 and
undefined lanes.

5.3 Bank arbitration
--------------------

For each bank and each edge ``n`` the reads sampled at ``n`` that target the
bank are resolved as follows.

1. The lowest-numbered valid port that targets the bank is the bank's
   *winner*.
2. Every port that targets the winner's register is a candidate for service.
   Every other port that targets the bank gets ``opM_conflict``.
3. A candidate is served unless rule 4 or rule 5 refuses the bank.

The table gives worked cases, with registers in bank 0.

======================================= ==========================================
Reads sampled at one edge               Outcome
======================================= ==========================================
rd0 r4, rd1 r8, rd2 r4                  rd0 and rd2 served, rd1 conflict
rd1 r8, rd2 r4, rd3 r4                  rd1 served, rd2 and rd3 conflict
rd0 to rd3 all r12                      all four served
rd0 r4, rd1 r8, rd2 r12, rd3 r16        rd0 served, rd1 to rd3 conflict
======================================= ==========================================

5.4 Expansion units
-------------------

Each read of a uniform or affine register needs one of the ``EXPANDERS``
expansion units, one unit per bank and edge, however many ports the bank
serves. A full register needs none.

4. Rule 4. The units go to the banks whose winner's register is compressed and
   whose read is not refused by rule 5, in bank order 0, 1, 2, 3. Every
   candidate of a bank left without a unit gets ``opM_conflict``.

With ``EXPANDERS = 4`` rule 4 never refuses. Examples for compressed registers
in every bank.

============ ======================== ===================================
EXPANDERS    Banks with compressed    Banks refused by rule 4
             winners
============ ======================== ===================================
2            0, 1, 2, 3               2, 3
2            1, 3                     none
2            0, 2, 3                  3
3            0, 1, 2, 3               3
3            1, 2, 3                  none
============ ======================== ===================================

5.5 Writes that take a bank port
--------------------------------

Each bank has three ports, and a write can need each of them. A full write's
commit and the old-value read of a partial write whose previous value is full
use the main macro port. The old-value read of a partial write whose previous
value is compressed uses the side read port. A compressed write's commit uses
the side write port, which no read uses.

In each cycle the main port goes to the bank's read when its register is full
and the side read port goes to it when its register is compressed. The port
that the read does not need goes to the oldest write that needs it, port 0 on
a tie. A full write's commit is also held back while the bank's winner reads
its register, so that the read returns the previous value. A held-back commit
does not ask for the main port in that cycle, so the port can go to a younger
write.

5. Rule 5. Once a write request has been refused at 16 consecutive edges,
   the port it asks for goes to the oldest write that requests it, ahead of
   the read. Every candidate of the bank then gets ``opM_conflict`` if the
   read needed that port, or if the write is a full commit to the winner's
   register. With both write ports asking for one port, an older write can
   take it first, so a request is refused at no more than 18 consecutive
   edges.

A read sampled at edge ``n`` can therefore be refused by rule 5 only while a
write to a register of the same bank, accepted at edge ``n-15`` or earlier, has
not committed. The
receiver sees such a conflict in the same way as any other.

5.6 Throughput
--------------

Four reads at every edge, one in each bank, are served without conflict when
at most ``EXPANDERS`` of them read compressed registers. Alongside them the two
write ports commit one full-mask compressed write each at every edge when the
two writes go to different banks and to registers that no read in flight
targets, and to registers with no earlier write still in flight. Two
compressed writes to one bank share its side write port, so one of them waits
a cycle.

6 Write and read on one register
================================

The cases below follow from sections 4 and 5 and are listed for completeness.

================================================= =====================================
Case                                              Outcome
================================================= =====================================
read sampled at ``C-2`` or earlier                previous value
read sampled at ``C-1``, compressed write         new value (tag and side data
                                                  bypassed from the commit)
read sampled at ``C`` or later                    new value
full write ready to commit while the bank's       write waits, read returns the
winner reads its register                         previous value (rule 5 bounds
                                                  the wait)
two writes, one register, one edge                port 0's commits first
two writes, one register, port 1 accepted first   port 1's commits first
partial write, previous value compressed          previous value expanded and merged
partial write, previous value full                read, merged and written again
================================================= =====================================

7 Ring
======

7.1 Segment
-----------

The slice adds one segment of 228 bits to a daisy chain on ``clk_ring``. At an
edge at which ``ring_shift`` is sampled high the segment moves one bit, bit
227 taking ``ring_in`` and bit ``i`` taking bit ``i+1``. ``ring_out`` is bit 0
and changes only after a shift, a load or a ring reset.

The segment map is given below.

========= ===================== ============================================
Bits      Field                 Content
========= ===================== ============================================
0         compress_enable       1: writes may be stored uniform or affine
1         affine_enable         1: writes may be stored affine
2         count_enable          1: counters count
3         snapshot_valid        1: the counters were read outside core reset
35:4      full_writes           commits stored full
67:36     uniform_writes        commits stored uniform
99:68     affine_writes         commits stored affine
131:100   full_reads            served reads of full registers
163:132   compressed_reads      served reads of uniform or affine registers
195:164   read_conflicts        reads returned with opM_conflict
227:196   write_stall_cycles    edges at which wbN_valid is high and
                                wbN_ready low, both ports added
========= ===================== ============================================

The counters are 32 bits wide and wrap. Each adds every event of the edge, so
``full_reads`` can add 4 at one edge. They count only while the applied
``count_enable`` is 1. The counts are exact when no read or write has been in
flight for 16 edges of ``clk`` before the capture starts.

7.2 Handshakes
--------------

Two handshakes carry requests from ``clk_ring`` to ``clk``, one for updates
and one for captures. Each has a request level on the ring side and an
acknowledge level on the core side, and each level reaches the other side
through a two-flop synchronizer. The core acknowledges by copying its
synchronized request, and it acts only where that request rises. The ring
lowers its request once it sees the acknowledge high.

A handshake is *idle* at a ring edge when its request is low and the
acknowledge, as the ring sees it, is low. A request sampled high at an edge
in ring reset is ignored, and so is ``ring_capture`` sampled high at an edge
at which the capture handshake is not idle.

``ring_update`` sampled high at an edge at which the update handshake is not
idle loads the shadow at that edge (section 7.3) and leaves an update
*pending*. A pending update starts an update handshake at the first idle
edge, without loading the shadow again, and the core then applies the shadow
as it stands. Several such updates in one handshake leave one pending update
and the shadow of the last. A ring reset clears a pending update from ``R+1``.

The timings in this section hold with both clocks at their nominal periods.
For a handshake started at ring edge ``K``, ``k`` is the first edge of ``clk``
after ``K``. The events of one handshake are listed below.

=========================== ==================== ========================================
Edge                        Clock                Event
=========================== ==================== ========================================
``K``                       ``clk_ring``         request sampled, request level set
``k+2`` or ``k+3``          ``clk``              core acts (section 7.3 or 7.4) and sets
                                                 its acknowledge
``K+3``                     ``clk_ring``         request level cleared, segment loaded
                                                 by a capture
``K+1`` to ``K+5``          ``clk_ring``         handshake not idle. ``ring_update``
                                                 sampled here loads the shadow and
                                                 leaves an update pending
``K+6``                     ``clk_ring``         first edge at which a new request of
                                                 the same kind can start, and at which
                                                 a pending update starts
=========================== ==================== ========================================

Whether the core acts at ``k+2`` or ``k+3`` depends on the phase of the two
clocks. The acknowledge is low again before ``K+4``.

7.3 Update
----------

The shadow, on ``clk_ring``, holds three enable bits and a valid bit. At
every ring edge ``J`` outside ring reset at which ``ring_update`` is sampled
high, the shadow takes bits 2 to 0 of the segment, as they were before any
shift at ``J``, and its valid bit is set at the same edge. The update starts
at ``J`` if the update handshake is idle there, and is otherwise pending
(section 7.2). For ``J`` at ``K+1`` to ``K+5`` of an update started at ``K``,
the pending update starts at ``K+6`` and the core applies the shadow at edge
``k+2`` or ``k+3`` of that handshake.

The core *applies* the shadow at every ``clk`` edge at which it sees its
synchronized update request rise, unless that edge is one of ``R+1`` to ``X``
of a core reset (section 8.1). This holds whether the ring started the update
for ``ring_update`` or for a reload (section 7.5). The applied enables take
the shadow's three bits if its valid bit is set, and all 1 otherwise, and
change just after that edge. A rise seen at ``R+1`` to ``X`` is acknowledged
and nothing is applied.

7.4 Capture
-----------

``ring_capture`` sampled high at ring edge ``K`` starts a capture. At the
``clk`` edge at which the core sees its synchronized capture request rise
(``k+2`` or ``k+3``), the snapshot takes the values that the counters take at
that edge. ``snapshot_valid`` is 1, unless that edge is one of ``R+1`` to
``X`` of a core reset, where it is 0 and every counter in the snapshot is 0.

The segment's bits 227 to 3 take the snapshot at ring edge ``K+3``. Bits 2 to
0 are not loaded. A shift at ``K+1`` or ``K+2`` is applied before the load,
and a shift sampled at ``K+3`` is lost. The ring controller leaves
``ring_shift`` low at ``K+3``. The snapshot changes only when the core sees a
capture request rise, so a core reset alone does not clear it.

7.5 Reload after a core reset
-----------------------------

After every core reset the applied enables are reloaded from the shadow
through the update handshake. The core raises a reload request at edge
``R+1`` of the reset and holds it until the reload is applied. The ring side
synchronizes the request. At each ring edge at which it sees the request
high, the update handshake is idle and the ring is out of ring reset, the
ring starts an update without loading the shadow. A ``ring_update`` sampled
at the same edge starts an ordinary update, which loads the shadow and also
serves as the reload, and a pending update that starts at that edge serves
as the reload in the same way. A ``ring_update`` sampled while a reload
handshake is in progress is pending as in section 7.2, so it is applied by
the next update handshake.

The reload is applied at edge ``A``, the first ``clk`` edge after ``X`` at
which the core applies the shadow (section 7.3), and the reload request is
cleared at ``A``. Updates that the core sees during the reset are not applied,
and the ring repeats the reload until one reaches the core after ``X``. The
enables after ``A`` are given below.

======================================================= =========================
Shadow at ``A``                                         Applied enables from A
======================================================= =========================
valid: updated since the last ring reset                the shadow's three bits,
                                                        which are the last update
not valid: no update since the last ring reset          all 1
======================================================= =========================

From just after ``R+1`` until ``A`` the applied enables are all 1, so the
counters count in that time. ``wbN_ready`` stays low until just after ``A``
(section 8.1), and reads are served from ``X+1`` as usual.

Let ``Q`` be the later of edge ``X`` of the core reset and edge ``X`` of any
ring reset in progress or begun before ``A``. With both clocks at their
nominal periods, ``A`` is no later than edge ``k+3`` for the sixth
``clk_ring`` edge after ``Q``, which is at most 68 edges of ``clk`` after a
core reset that the ring does not delay. Writes after a core reset therefore
wait until ``clk_ring`` has run out of ring reset long enough for the reload,
and for as long as ``clk_ring`` is stopped or ``rst_ring_n`` is held low.

7.6 Handshake rules
-------------------

The cases below follow from sections 7.2 to 7.5 and hold with both clocks at
their nominal periods.

==================================================== =====================================
Case                                                 Outcome
==================================================== =====================================
``ring_update`` at ``K+1`` to ``K+5`` of an update   shadow loaded at that edge, update
                                                     pending, handshake started at ``K+6``
                                                     without loading the shadow
``ring_update`` at more than one of ``K+1`` to       shadow holds the last one, one
``K+5``                                              handshake started at ``K+6``
``ring_update`` at ``K+1`` to ``K+5`` of a reload    the same as for an update
``ring_capture`` at ``K+1`` to ``K+5`` of a capture  ignored
update and capture at one edge                       both start
update seen by the core in a core reset              shadow loaded and valid, the update
                                                     applied by the reload at ``A``
capture seen by the core in a core reset             segment loaded at ``K+3`` with
                                                     snapshot_valid 0 and every counter 0
core reset while a handshake is outstanding          handshake completes as above
ring reset while a handshake is outstanding          request cleared at ``R+1``. The core
                                                     still completes its side (an update
                                                     is applied, a capture answered), the
                                                     segment is not loaded, and the
                                                     handshake is idle by ``X+1``
ring reset with an update pending                    pending update cleared at ``R+1``
                                                     with the shadow, no handshake started
                                                     for it
ring reset before the reload is applied              reload starts at ``X+1`` at the
                                                     earliest, with the cleared shadow,
                                                     so the enables become all 1
==================================================== =====================================

A request level set at ``K`` stays high for at least one ring period, even
when a ring reset clears it at ``K+1``, so the core always sees it. The core
takes the shadow and the snapshot within four ``clk`` edges of ``K``, before
either can change again. The earliest later change is at ``K+1``, also when
``ring_update`` is sampled while the handshake is not idle. A ring reset lasts
at least four ring edges, long enough for the acknowledge of an abandoned
request to return low before ``X+1``. A capture outstanding when a core reset
starts is answered either with the counters before the reset or with the
zeros of section 8.1, depending on the phase of the two clocks.

No reset of either side, alone or together, makes the other side see an event
that was not requested. The reload is requested by the core itself.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` is sampled on ``clk``. Let ``R`` be the first edge at which it is
sampled low and ``X`` the first later edge at which it is sampled high. It must
stay low for at least four edges. Edge ``A`` is the reload edge of section
7.5.

The behaviour around a core reset is listed below.

==================================== ============================================
Item                                 Behaviour
==================================== ============================================
``wbN_ready``                        low from just after ``R`` until just after ``A``
writes committed at ``R`` or earlier done pulses delivered
writes not committed at ``R``        dropped, no ``wbN_done``
``wbN_done``                         low from just after ``R+1``
reads sampled at ``R-7`` or earlier  results delivered
reads sampled at ``R-6`` to ``X``    dropped, no ``opM_valid``
``opM_valid``, ``opM_conflict``      low from just after ``R+1``
``opM_uniform``                      0 from just after ``R+1``
``opM_data``                         keeps its value
tags                                 uniform at ``R+1``
register contents                    undefined until written
applied enables                      all 1 from just after ``R+1`` until ``A``,
                                     then reloaded (section 7.5)
counters                             0 at ``R+1`` to ``X``, counting from ``X+1``
ring                                 keeps running, section 7.6
==================================== ============================================

After the reset the first read that is served is sampled at ``X+1``, and the
first write can be accepted at ``A+1``.

8.2 Ring reset
--------------

``rst_ring_n`` is sampled on ``clk_ring``, with ``R`` and ``X`` defined in the
same way, and must stay low for at least four edges. The segment, the shadow
with its valid bit and both request levels are 0 from ring edge ``R+1``, and
``ring_out`` is 0 from just after ``R+1``. ``ring_shift``, ``ring_capture``
and ``ring_update`` are ignored at edges ``R+1`` to ``X``, and no reload
starts there. A shift sampled at ``X+1`` is applied, and a request sampled
at ``X+1`` starts. The core keeps its applied enables and counters.

8.3 Power-up
------------

The request and acknowledge levels and their synchronizers have no reset of
their own, so they are undefined after power-up until a ring reset clears the
request levels. ``rst_n`` must therefore be held low until ``rst_ring_n`` has
been sampled low at four edges of ``clk_ring``. The first reload then runs as
section 7.5 states, with the shadow not valid, and the applied enables stay all 1.

8.4 Test mode
-------------

With ``test_mode`` at 1 both registered resets are held inactive and every
clock gate is open. In functional mode ``scan_en`` and ``test_mode`` are 0 and
``scan_out`` is undefined. In shift mode both are 1, and each ``scan_in`` to
``scan_out`` pair is one scan chain. The chains invert, since the scan flops
have only an inverted output.
