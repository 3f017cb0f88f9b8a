.. ============================================================================
.. models.rst
.. Murphi models of the write and ring protocols
.. ============================================================================

================================
Amethyst-VRF Protocol Models
================================

1 Models
========

Three Murphi models check the ordering rules of the write ports, the write
pipeline of one bank and the ring handshakes. Each is as small as it can be
while two requests still meet on one register, one bank port or one
handshake. They are checked with Rumur.

The models are listed below.

=================== ============= ==============================================
Model               Level         Content
=================== ============= ==============================================
write_order.m       message       two write ports, two registers, one read
                                  port, commits, done pulses and core reset
write_pipe.m        clock edge    one bank with r0 and r4, two write ports, one
                                  read port, tags, the three bank ports, rule 5,
                                  bypass and hold-back
ring_handshake.m    clock edge    update, capture and reload handshakes, both
                                  clocks, both resets, power-up
=================== ============= ==============================================

``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16``
and runs it with four threads under a limit of 300 s. It fails if any model
reports an error, stops early or is still running at the limit.
``make model-faults`` runs every fault switch of section 5.2 and passes only
if each faulted model stops on its expected error. ``make model-full`` runs
the write pipeline with the two-entry input buffer of the design, with a
limit of 1800 s. Logs and verifiers are written to ``build/model``.

2 Write Order Model
===================

2.1 Content
-----------

Each write port has a two-entry input buffer, and behind it one pipeline
slot in which the old value is read and merged before the commit. Writes go
to r0 or r4 with a full mask or the zero mask. The zero mask stores the
previous value again, so it exercises the old-value read of every partial
write. The read port has one read in flight, whose lookup is one step.
Every step of every port, the read, the core reset and the collector can
happen in any order.

The collector is the receiving side of the interface. It counts the writes
it has had accepted and the reads it has issued, and it takes each done
pulse and result as a message. A message that it does not expect is an
error. When the core reset is asserted, the slice drops writes not yet
committed and reads in flight. The done pulses already on their way are
still delivered, and after the last of them the collector forgets what it
was owed (edge ``R+1`` in the Amethyst-VRF Interface Description, section
8.1).

Values are not stored. Each register keeps whether the slice holds the
reference value, and every full write is taken to change the value, which
is the data choice that exposes a stale merge.

2.2 Checks
----------

The properties are listed below.

=============================================== ============================================
Property                                        Form
=============================================== ============================================
data                                            a read returns the last write committed
                                                before its lookup, in acceptance order
order of one register                           no write commits while an older write to
                                                its register is outstanding
done per port                                   every done pulse matches an outstanding
                                                write, and each port, being one queue,
                                                commits in acceptance order
no lost write                                   outside the reset window the collector is
                                                owed exactly the writes in the slice plus
                                                the done pulses on their way
no unexpected result                            every result matches an outstanding read
deadlock                                        once traffic stops every write commits
                                                (liveness, and no stuck state)
=============================================== ============================================

2.3 Left Out
------------

Bank ports, arbitration and cycle timing are left to the write pipeline
model. Each port holds at most one write past its buffer, tags and forms
are not modelled, and the value check rests on the current or stale
abstraction of section 2.1.

3 Write Pipeline Model
======================

3.1 Content
-----------

One rule firing is the pipeline update at a rising edge of ``clk``, and a
second firing applies the inputs sampled at the same edge. The bank holds
r0 and r4 (rows 0 and 1). The read port can read either register or nothing
at every edge, and its read is always the bank's winner. The encoder's form
(compressed or full) is chosen freely for every write, and a value is kept
relative to its register's reference (current, old, data of a write not
yet committed, or undefined).

The stages of a write are listed below.

============ ====================================================================
Stage        Work
============ ====================================================================
buffer       input buffer, ``wbN_ready`` high while an entry is free
tag stage    old-tag lookup, and for a partial write the request for the main
             port or the side read port to read the old value
commit stage commit request for the side write port (compressed) or the main
             port (full), tag written at the commit edge
============ ====================================================================

At every edge the bank's three ports are granted as the Interface
Description states in section 5.5. The side write port goes to the oldest
compressed commit. The winning read takes the port its tag needs, with the
tag taken from a compressed commit granted in the same cycle, and the main
port and side read port go to the oldest write needing them. A full commit
to the winner's register is held back. Rule 5 is scaled from 16 refusals to
2. The side data of a granted compressed commit is bypassed to a read of
its row, and a side-macro read of a row being written without the bypass
returns undefined data.

3.2 Checks
----------

The properties are listed below.

=============================================== ============================================
Property                                        Form
=============================================== ============================================
read value and tag                              a served read returns the tag and the value
                                                of the last write committed at or before
                                                its lookup edge
no lost write (two compressed commits)          after every edge each register's tag and
                                                the macro that tag selects hold the reference
order of one register                           no write commits while an older write to
                                                its register is in flight
bounded wait                                    no request is refused at more than LIMIT + 2
                                                consecutive edges
progress                                        the oldest write in flight is never held in
                                                its buffer or tag stage without a request
old-value read                                  no commit lands on the row being read
=============================================== ============================================

Every write therefore commits in bounded time. The oldest write in flight
moves at every edge or has a request refused, each request is refused at
most LIMIT + 2 times, and at most seven writes are ahead of any write.

3.3 Left Out
------------

``make model`` runs the pipeline with a one-entry input buffer, because
the two-entry buffer of the design takes about eight minutes.
``make model-full`` covers the two-entry buffer (section 5.1). With one
entry a port accepts at most every other edge.

The model has one bank and one read port, so rule 4 (``EXPANDERS``), the
other banks and the other read ports are left out. Read stages E3 to E7 are
left out, since the value is fixed at the macro access. Core reset, the
ring enables, lane masks other than all and none, and the uniform and
affine distinction (one compressed form) are left out. The old-value read
and merge of a partial write are one step. The hazard rule keeps the row
unchanged until the write commits, so their latency changes no outcome.

4 Ring Handshake Model
======================

4.1 Content
-----------

One rule firing is a rising edge of ``clk`` or of ``clk_ring``, and at least
four ``clk`` edges come between two ``clk_ring`` edges (10.67 at the nominal
periods). Every handshake register of the design is modelled: the request
levels and the shadow with its valid bit on the ring side, the acknowledges,
the reload request and the applied enables on the core side, and the
two-flop synchronizers between them. A level that has changed since the last
edge of the receiving clock may be sampled there as either value, which
covers a metastable first stage.

Either reset can start between any two edges. A ring reset is seen by the
ring's flops at four edges or more, and a core reset at one edge or more,
which is less than the Interface Description asks. The registers without
reset start with any value and both resets asserted, and the first core
reset ends only after the ring's flops have seen three edges of ring reset,
which is what four samples of ``rst_ring_n`` low give (Interface
Description, section 8.3). An update carries one of two enable settings,
one of them all 1, and each capture carries a number modulo 2.

The model implements the design of the Amethyst-VRF Specification, section 6.

* The ring starts a request only on an idle handshake (request low,
  synchronized acknowledge low) and out of ring reset. It lowers the request
  where it sees the synchronized acknowledge high, and a capture loads the
  segment at that edge.
* Every update out of ring reset loads the shadow. An update that finds the
  update handshake busy leaves a pending update, which starts a handshake at
  the next idle edge without loading the shadow.
* A ring reset clears both request levels, the pending update and the shadow
  with its valid bit.
* The core's acknowledges copy the synchronized requests and have no reset.
  The core acts where the synchronized request is high and the acknowledge
  low, and does nothing there in core reset.
* A core reset sets the enables to all 1 and raises the reload request. The
  ring starts an update without loading the shadow at every idle edge at
  which it sees that request high. The core applies the shadow, or all 1
  when it is not valid, and clears the reload request.

4.2 Checks
----------

The properties are listed below.

=============================================== ============================================
Property                                        Form
=============================================== ============================================
no update that was not requested                the core acts only on the rise of a request
                                                that the ring raised, and applies the value
                                                the shadow held when it was raised
no missed request                               the ring raises no request while the core has
                                                not yet seen its last one, ring resets
                                                included
stable data                                     the shadow and the snapshot have not changed
                                                since the previous edge of the clock that
                                                samples them
no false acknowledge                            the ring lowers a request or loads the
                                                segment only after the core has answered
                                                that request, with the snapshot taken for it
no lost update                                  an update sampled while the handshake is busy
                                                starts a handshake at the first idle edge,
                                                unless a ring reset comes first
last update holds across a core reset           with the core out of reset, its reload done
                                                and no update in flight or pending, the
                                                enables are the last update, or all 1 when a
                                                ring reset came between that update and the
                                                reload. A pending update that a ring reset
                                                drops leaves the value of the handshake that
                                                was busy.
ring reset keeps the enables                    the same invariant, across ring resets with
                                                no core reset
idle after a ring reset                         both handshakes are idle at ``X+1``
no deadlock                                     once requests and resets stop, with both
                                                clocks running, every handshake finishes
                                                and the reload is applied (liveness), and no
                                                state is stuck
=============================================== ============================================

4.3 Left Out
------------

The model has no time within a clock period and no fixed ratio, so the
timings at ``K+3`` and ``K+6`` and the reload bound of the Interface
Description, section 7.5, rest on the derivation in the Specification,
section 6.2, and on the bench, which runs at the nominal periods. The segment,
its shifting, the counters and the ``wbN_ready`` hold are left out, and the
hold is represented by the reload request that drives it. Ratios below four
``clk`` edges per ``clk_ring`` edge are outside the design's rules, and only
a ratio of two is run, as fault 5.

5 Results
=========

5.1 Model Runs
--------------

The runs below were made with four threads at low priority on a shared
machine, so the times vary with its load.

=================== ============= =============== ======== =========
Run                 States        Rules fired     Time     Result
=================== ============= =============== ======== =========
write_order         2,009,746     9,629,620       77 s     no error
write_pipe          1,240,288     3,898,960       8 s      no error
ring_handshake      875,506       9,710,374       139 s    no error
write_pipe, full    65,308,176    212,602,480     456 s    no error
=================== ============= =============== ======== =========

The ring handshake row is from ``make model MODEL_THREADS=2``, run after a
``ring_update`` on a busy handshake became a pending update, which doubled
its states. The other rows are from earlier runs, and that run gave the same
state counts for write_order and write_pipe. The write order and ring
handshake models spend most of their time proving the liveness property. The
full pipeline run (``make model-full``) takes 4.3 GB of memory.

5.2 Fault Switches
------------------

Each model has a constant ``FAULT``. ``make model-faults`` runs each value
below with one thread, so that the search is breadth first and the
counterexample is the shortest.

============== ===== ======================================= =========================================
Model          FAULT Fault                                   Counterexample
============== ===== ======================================= =========================================
write_order    1     hazard check sees only writes past      wb0 accepts a partial write to r0, which
                     the input buffer                        stays buffered. wb1 accepts a full write
                                                             to r0 and commits it first.
write_order    2     ``wbN_ready`` stays high in reset       In reset, after the collector has
                                                             forgotten its writes, wb0 completes a
                                                             handshake. The buffer held in reset loses
                                                             the write, and no done pulse follows.
write_pipe     1     no side write arbitration               wb0 (partial, r0) and wb1 (full, r4) are
                                                             accepted at one edge and both commit
                                                             compressed at one edge. The side macro
                                                             writes r0 only, and r4 keeps a compressed
                                                             tag over an unwritten row.
write_pipe     2     no rule 5                               The read takes r0 (compressed) at every
                                                             edge, and wb1's partial write to r0 never
                                                             gets the side read port.
write_pipe     3     a held-back full commit passes the      wb0 (partial, r0) and wb1 (full, r4) are
                     main port to the younger write          stored full. The read of r0 holds wb0's
                                                             commit back, wb1's commit takes the port,
                                                             and r4 is written with wb0's data.
write_pipe     4     tag bypass from a compressed commit     r0 is full. wb0 (r4) and wb1 (r0) both
                     that was not granted                    commit compressed, wb0 wins the side write
                                                             port, and a read of r0 in that cycle
                                                             returns a compressed tag.
ring_handshake 1     ring reset seen at one edge only        The undefined start gives the core's
                                                             acknowledge one pulse. A one-edge ring
                                                             reset ends while that pulse is still
                                                             crossing, so the handshake is busy at
                                                             ``X+1``.
ring_handshake 2     acknowledges cleared by core reset      The core sees the reload's request rise
                                                             in reset and acknowledges it. The reset
                                                             clears the acknowledge, and after the
                                                             reset the core sees the same request
                                                             rise again.
ring_handshake 3     no reload                               An update to a setting other than all 1
                                                             reaches the core in reset. The enables
                                                             leave the reset all 1 while the shadow
                                                             holds the update.
ring_handshake 4     a request starts without waiting for    A second capture starts at the edge after
                     the acknowledge to fall                 the first completes. The ring takes the
                                                             first acknowledge as its answer and loads
                                                             the snapshot at the edge at which the core
                                                             rewrites it.
ring_handshake 5     two ``clk`` edges between               An acknowledge pulse from the undefined
                     ``clk_ring`` edges                      start is still crossing at ``X+1`` of the
                                                             first ring reset.
ring_handshake 6     core reset clears the snapshot          A capture is answered, and a core reset
                                                             clears the snapshot before the ring loads
                                                             it.
ring_handshake 7     the ring starts the reload only where   A core reset raises the reload request,
                     the synchronized reload request rises   and its rise reaches the ring in a ring
                                                             reset. The reload never starts, and the
                                                             writes stay held.
ring_handshake 8     an update on a busy handshake loads     The reload runs after power-up, and an
                     the shadow but leaves nothing pending   update is sampled at its last busy edge.
                                                             The shadow takes it, and the first idle
                                                             edge starts nothing.
ring_handshake 9     a ring reset keeps the pending update   An update to all 1 is pending behind an
                                                             update to the other setting, and a ring
                                                             reset follows. The kept pending update
                                                             starts at ``X+1`` and applies the cleared
                                                             shadow, so the enables lose the setting
                                                             of the handshake that was busy.
============== ===== ======================================= =========================================

Fault 7 of ring_handshake is a liveness search on one thread and took 237 s
of its 300 s limit in the ``make model-faults`` run that gave faults 8 and 9,
so a heavily loaded machine can stop it at the limit.

6 Findings
==========

The models found the points below. Each is taken up in section 7 or in the
bench cases of section 8.

* The hazard check of the write pipeline must compare a write with every
  older write not yet committed, including the entries of the other port's
  input buffer. A check of the two write pipelines alone lets a later
  write to the same register pass a buffered one (fault 1 of write_order).
* Rule 5 in the Interface Description, section 5.5, says that a request
  refused at 16 consecutive edges is granted at the next. When two writes
  want one port the older one goes first, and the younger can be refused
  again. An older write of the other port can take the main port twice,
  for its old-value read and then for its full commit, so a request can
  be refused at up to 18 consecutive edges. With the limit set to 2, the
  model fails a refusal bound of 2 or 3 and passes a bound of 4, with
  one-entry and with two-entry buffers.
* The main data registers cannot follow the grant and still be loaded
  whenever a write is pending. If a held-back full commit passes the main
  port to a younger full commit, the younger commit writes the older one's
  data (fault 3 of write_pipe).
* A toggle handshake without reset has no defined level after power-up,
  and a four-state simulation keeps it unknown through the first update.
  With level handshakes the ring reset clears the requests. The model
  starts from any value of the registers without reset and finds every
  check met once the core waits for the ring reset after power-up.
* Clearing a request level in a ring reset is safe only while a
  ``clk_ring`` period spans enough ``clk`` edges. The core must see every
  raised request before the shadow can be cleared, and the acknowledge
  must return low within the four-edge ring reset. At two ``clk`` edges per
  ``clk_ring`` edge the handshake is still busy at ``X+1`` (fault 5), and
  at four or more every check passes.
* The acknowledges must keep following the synchronized requests in core
  reset. Cleared by the reset, they let the core take one request twice
  (fault 2).
* Without a reload, an update that reaches the core in reset is lost and
  the enables leave the reset all 1 while the shadow holds the update
  (fault 3).
* The reload must be started from the level of the synchronized reload
  request, at every idle edge, until one update reaches the core outside
  reset. A reload started only where that request rises is lost when the
  rise falls in a ring reset or a busy handshake, and the writes then stay
  held (fault 7).
* A core reset that clears the snapshot while its acknowledge is crossing
  changes data that the ring is about to load (fault 6). Unlike the
  shadow, this is not excluded by the clock ratio, because the core reset
  can start at any time.
* An update that only loads the shadow while the update handshake is busy
  is never applied (fault 8), so it must stay pending until the first idle
  edge. A ring reset must drop the pending update, since a kept one applies
  the cleared shadow (fault 9).

7 Decisions
===========

The models rest on the decisions below, which the Interface Description
does not state.

* A write enters its old-tag lookup only after every older accepted write
  to its register has committed, counting the entries of both input
  buffers. It enters at the edge after that commit, not at the same edge.
* A partial write requests its old-value read only while its port's commit
  stage is empty.
* Between two writes a bank port always goes to the older one, port 0 on a
  tie. If the oldest write needing the main port is a full commit held back
  by the winner's read, the main port stays idle at that edge. The design
  differs here: a held-back commit does not ask for the port, which can go
  to a younger write, and the main data register loads the oldest commit
  that is not held back. The model does not cover this variant.
* The side write port's data takes the oldest pending compressed commit of
  the bank.
* When any request for a port has been refused at 16 consecutive edges,
  the port goes to the oldest write requesting it, ahead of the read. A
  request is then refused at most 18 consecutive edges.
* The old-value read and the commit of one write are separate requests,
  and each has its own refusal count.
* The side write port has no rule 5, since no read uses it.
* A read of a compressed register keeps the side read port even when its
  data comes by the bypass.
* A write accepted at edge ``R`` of a core reset (``wbN_ready`` sampled
  high there) is accepted and then dropped without ``wbN_done``.
* A ring reset clears both request levels, the pending update and the
  shadow with its valid bit. An acknowledge that arrives while the request
  is low loads nothing.
* The ring starts a request only on an idle handshake, with its request and
  the synchronized acknowledge both low. An abandoned request keeps the
  handshake busy until its acknowledge is back low, before ``X+1`` at the
  nominal ratio. An update that finds the update handshake busy loads the
  shadow and starts its handshake at the first idle edge.
* In a core reset the core copies each synchronized request to its
  acknowledge at every edge. Updates are then not applied, and captures
  are answered with a snapshot whose valid bit is clear.
* The snapshot register changes only when the core answers a capture. A
  snapshot taken before a core reset keeps its valid bit and counts, and
  the ring loads it.
* The enables are all 1 from a core reset until the reload, which applies
  the shadow as it is then, or all 1 when the shadow is not valid. The
  cycle that ``ring_update`` or a pending update starts serves as the reload
  when it reaches the core first.

8 Bench Cases
=============

Each counterexample of the models, from development and from the fault
switches, gives one directed test below. Registers r0 and r4 are in bank 0,
``LIMIT`` is 16, and edges are ``clk`` edges unless ring edges are named.

1. rd0 reads r1 (affine) at every edge and wb0 writes r5 with a partial
   mask, so wb0's pipeline waits for bank 1's side read port. wb0 then
   accepts a partial write to r0, which stays buffered, and wb1 accepts a
   full-mask write to r0 one edge later. wb0's write to r0 commits first,
   and r0 then reads back wb1's data.
2. The same with the ports exchanged. wb1 is held by bank 1 and buffers a
   partial write to r0, and wb0 accepts a full-mask write to r0 one edge
   later. wb1's write to r0 commits first, and r0 reads back wb0's data.
3. ``rst_n`` low in mid-traffic with ``wb0_valid`` held high through the
   reset. ``wb0_ready`` is low from just after ``R`` until just after the
   reload edge ``A``, writes not committed at ``R`` get no done pulse, and
   the first write after the reset is accepted at ``A+1`` and gets its done
   pulse.
4. wb0 and wb1 accept compressible writes to r0 and r4 at one edge. The
   two ``wbN_done`` pulses come at different edges, wb0's first, and both
   registers read back their own values.
5. rd0 reads r0 (uniform) at every edge while wb1 writes r0 with a partial
   mask. Each of wb1's requests is granted after 16 refusals, rd0 gets
   ``op0_conflict`` only at the edges at which rule 5 gives the port to
   wb1, and reads after ``wb1_done`` return the merged value.
6. rd0 reads r0 (uniform) at every edge while wb0 writes r0 and wb1 writes
   r4 at one edge, both with partial masks. wb0's old-value read is
   granted after 16 refusals and wb1's after 17.
7. r0 holds a full value. wb0 writes r0 with a partial mask and wb1 writes
   r4 with a full-mask non-affine value at one edge, and rd0 reads r0 at
   every edge. wb0 takes the main port for its old-value read and then for
   its commit, and wb1 commits after no more than 18 refusals. The model
   merges in one step, so in the design the order of the three grants may
   differ.
8. wb0 writes r0 with a partial mask and wb1 writes r4 with a full-mask
   non-affine value at one edge, both stored full, and rd0 reads r0 with
   its lookup in the cycle in which both commits are pending. rd0 returns
   r0's previous value, and r4 reads back wb1's data.
9. r0 holds a full value. wb0 writes r4 and wb1 writes r0 at one edge,
   both compressible, and rd0 reads r0 with its lookup in the cycle in
   which both compete for the side write port. rd0 returns the full value
   with ``op0_uniform`` 0, and reads after ``wb1_done`` return the new
   value.
10. ``ring_update`` at ring edge ``K`` and ``rst_ring_n`` low from ``K+1``
    for four ring edges. The core applies the enables once, and no second
    update follows after the reset.
11. ``ring_update`` at ring edge ``K`` with ``rst_ring_n`` and ``rst_n``
    asserted together at ``K+1`` and released in either order. The core
    applies the update at most once, and the reload after the core reset
    leaves the enables all 1, since the ring reset has cleared the shadow.
12. ``ring_capture`` at ring edge ``K`` and ``rst_n`` low between the
    core's answer and ring edge ``K+3``. The segment loads the snapshot
    taken for the request, with ``snapshot_valid`` 1.
13. ``ring_capture`` at ring edge ``K``, ``rst_ring_n`` low from ``K+1`` for
    four ring edges, and ``ring_capture`` again at ``X+1``. The second
    capture loads a new snapshot, not the one answered for the abandoned
    request.
14. ``rst_n`` held low with the ring running, ``compress_enable`` 0
    shifted in and ``ring_update`` at ring edge ``K``. The enables are all
    1 until the reload at ``A``, ``wbN_ready`` rises just after ``A``, and a
    uniform write accepted at ``A+1`` is stored full.
15. ``rst_n`` held low for long enough that the ring starts the reload more
    than once while the core is in reset. After ``X`` the enables are
    applied once, at ``A``, and no later update is applied.
16. ``ring_capture`` at ring edge ``K`` and again at ``K+6``, with counts
    changing between. The second capture loads the counts of its own
    answer.
17. ``rst_n`` low at ``clk`` edges ``R`` to ``X`` while ``rst_ring_n`` is low
    from before ``R`` until after ``X``. The reload starts at ring edge
    ``X+1`` of the ring reset, and the first write is accepted at ``A+1``.
18. ``ring_update`` at ring edge ``K+5`` of the reload that follows a core
    reset. The shadow takes the update at ``K+5``, the pending update
    starts at ``K+6``, and the core applies it at ``k+2`` or ``k+3`` of that
    handshake.
19. ``ring_update`` to one setting at ring edge ``K``, to the other at
    ``K+1``, and ``rst_ring_n`` low from ``K+2`` for four ring edges. The
    core applies the update of ``K``, no handshake starts after the reset,
    and the enables keep the setting of ``K``.
