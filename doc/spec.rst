..
   ------------------------------------------------------------------
   spec.rst
   Design specification of the key-cache engine
   ------------------------------------------------------------------

=============================
KCE Design Specification
=============================

.. sectnum::

Design
======

The key-cache engine (KCE) checks every memory-key access of a 1.6 Tb/s RDMA
NIC against a cached key context and returns the host address of the access.
It is built in ASAP7 for a 1.05 GHz clock. The behaviour at the ports and
registers is given in the KCE Interface Specification. This document gives the
design behind it.

The engine is built from three levels, whose names are used by every script
and constraint. The levels are listed in the following table, with the cell
counts of the first synthesis (run synthesis-1).

=============  =======================  ============  ======  ====================================================
Level          Instances                Cells         Macros  Contents
=============  =======================  ============  ======  ====================================================
``kce_top``    1                        23,955 own    0       lane ingress and egress, steering, port order,
                                                              command staging, registers, reset, home channel
``kce_pipe``   4 (``u_pipe0`` to        19,719 each   7 each  key cache, replica version check, replay buffer,
               ``u_pipe3``)                                   completion slots
``kce_home``   1 (``u_home``)           7,550         7       backing cache, master versions, host reads,
                                                              invalidates
=============  =======================  ============  ======  ====================================================

The engine holds 110,381 cells and 35 SRAM macros. The top's count is taken
after its first placement and includes its port buffers. Each pipeline
partition is hardened once and placed four times. The replay depth
``REPLAY_DEPTH`` of ``kce_pipe`` is its sizing parameter. It may lie within 6
to 12 (section 5.2 gives the lower bound), and the first synthesis kept it at
8 (section Cells and Flops).

Clocking
========

The engine has one clock, ``clk``, and no asynchronous clock. The constraints
name it ``clk`` in both modes, which are given in the following table.

===========  =========  ===========  ===========  ====================
Mode         Name       Period       ``scan_en``  Port delays
===========  =========  ===========  ===========  ====================
functional   ``func``   0.952 ns     0            Cross-Boundary Paths
scan shift   ``shift``  10 ns        1            2 ns on scan ports
===========  =========  ===========  ===========  ====================

Clock uncertainty is 30 ps for setup and 8 ps for hold in both modes. Timing
derates are 5% early and late on cells and nets and 10% on the SRAM macros,
whose timing models are typical-only. Every timing figure that rests on those
models is an estimate. Setup is signed off at the slow corner (SS, 0.63 V,
100 C) and hold at the slow and fast corners.

Clock Distribution
------------------

Port budgets count from the mean clock arrival at the top's registers, so
every port register of the top and the mean register arrival inside every
partition instance must lie within 47.6 ps (5% of the period) of that mean,
at SS and at FF. The tree builder alone left the top's port registers up to
148.5 ps from the mean (finish-top-2) and fed the register block south of
the home from a lane-strip buffer across the pipeline column, so the top is
clocked from a scripted spine and the tree builder builds only the leaf
nets below its taps.

A BUFx12 root beside the ``clk`` pin drives three nodes in series: the
root, the partition node and the register node. The home takes the
earliest clock, straight from the root through the channel between
``u_pipe1`` and ``u_pipe2`` and down the home channel, since its own tree
is the longest (501 ps at SS in the current views). Each pipeline has a
tap just outside its clock pin. The lane strip is fed from the register
node. The home channel and the south-east block are fed by a run through
the same crossing and down the home channel, with one tap for each cluster
of sinks within 45 um of each other. Every clock gate is a trim point of
its own, because the tree builder does not balance gated branches that it
builds from a list of nets.

The tap delays are computed when the tree is built, from the placement and
from the mean register arrival that each partition's timing view session
writes beside its Liberty. All groups are balanced at SS on a common target
T = M + d, where M is the top's mean register arrival and

    d = (o_SS + o_FF) * r / (r + 1),

with o_SS and o_FF the home's register offsets from the top's mean at each
corner and r = 1.72 the ratio of a chain buffer's delay at SS to that at
FF. The home's own tree scales by 1.51 from FF to SS, the top's chains and
the pipelines' trees by 1.65 to 1.72, so this target places the home about
22 ps early at SS and 25 ps late at FF. Each trim point gets the least
delay that all of its groups still need, in whole BUFx4 stages of about
27 ps at SS, and the balance is repeated until nothing changes.

The tree builder clusters a gate's registers by count, so a leaf can drive
registers far from the rest of its cluster. In the home such a leaf drove
``u_host.base`` registers 83 um away (clock pin slew 197 ps), and at the
top one leaf drove ``g_port[1].u_ingress.order_pipe`` registers 97 um away
(75.4 ps against the 60 ps limit, top-3). At both levels every register
more than 25 um from its leaf gets a BUFx12 leaf of its own beside it. At
the top the new leaf is driven from its old leaf's input net, which keeps
the number of stages, since the top's clock wires run on M4 to M7. In the
partitions it is fed from the nearest of the three levels above within
25 um a stage, through one repeater for each level skipped, but never from
a clock gate's output unless the leaf hangs on it directly: the gates are
ICGx1 cells sized for one tree buffer. On the idle-gated home RTL eight
fetch-queue entry groups of 24 registers spread over 57 um, and repeaters
hung on their gates clocked each whole group about 100 ps late at SS (565
to 602 ps against a mean of 485 ps); the balance to the mean then put 79
buffers in front of other gates, and global route failed (chain-6). Fed
from the tree buffer below the gate, the same placement took 23 balance
moves and the tree's mean arrival fell to 463 ps (trial home-7). The home's
gated groups are then balanced to their mean within 15 ps rather than
padded to the slowest group, which took its port-register skew from
71.4 ps to 49.3 ps in trial home-v2 (run home-clock-1).

The resulting offsets of trial top-clock (views of the partitions' tree
stage, global route) are given in the following table, in ps from the top's
mean register arrival.

====================  ==========  ==========
Group                 SS          FF
====================  ==========  ==========
lane strip            -0.3        -0.3
south-east block      +8.6        +6.8
home channel          -7.8        -4.5
``u_home``            -31.5       +20.0
``u_pipe0..3``        -7.5..+1.4  -1.4..+9.3
worst port register   19.8        16.4
====================  ==========  ==========

Reset
=====

``rst_n`` is active low and asynchronous at the pin. It passes a two-flop
synchronizer in ``kce_top`` and then a reset tree with one register for each
partition and one for the top's own logic. Each partition's register is
placed beside its ``rst_n`` pin. The home registers its partition reset once
more, in three copies that synthesis must keep apart: one masks the host
ports on the north edge, one masks the command handshake, and one resets the
logic. No register has an asynchronous reset, because ASAP7 has no scan flop
with one. Every root gate enable takes the partition reset straight from a
flop (the tree register in a pipeline, the logic copy in the home), so the
gates are open through reset and the sweep, and a gated register sees the
reset at the same edge as a free-running one.

Cycles in this section are counted from the first rising edge of ``clk`` at
which the synchronizer samples the new level of the pin. A pin edge close to
a clock edge can be sampled one edge later, which delays every figure of
this section by one cycle. The path from the pin to the last register is
given in the following table.

==========================================  ======
Step                                        Cycles
==========================================  ======
synchronizer                                2
reset tree register                         1
home local reset copy                       1
capture in the home's registers             1
total, pin to last register                 5
==========================================  ======

A pipeline and the top's own logic are reached a cycle earlier, after 4
cycles. The minimum reset length is 8 cycles. A reset of ``L`` cycles at the
pin keeps every partition reset low for ``L`` cycles, or ``L - 1`` when the
synchronizer samples the falling edge late and the rising edge early. At the
minimum length every register is therefore in reset for at least 7 edges, all
of them together, and the pin is still low when the reset reaches the last
register.

The top's ports close from the synchronizer output, one stage ahead of the
tree, so the request ready outputs, the response valid outputs and
``cmd_ready`` are low 3 cycles after ``rst_n`` falls. The home closes
``host_req_valid`` and ``host_rsp_ready`` from its host copy, 4 cycles after
``rst_n`` falls, which sets the figure of 4 cycles in the KCE Interface
Specification, section 3 (Reset). A transfer accepted in those cycles is lost
with the reset, as that section states.

After reset each level runs an initialization sweep. The pipelines clear the
valid bits of the four tag macros (64 rows, all macros at once) and both
replica macros (128 rows). The home clears its backing tags and master
versions (256 rows), and its sweep ends last. The ports open when every level
reports ready. The opening time is derived in the following table.

=============================================  ======
Step after ``rst_n`` rises                     Cycles
=============================================  ======
synchronizer                                   2
reset tree register                            1
home local reset copy                          1
home sweep, one row a cycle                    256
ready of the last level to the port registers  1
total, against the limit of 300                261
=============================================  ======

Host reads in flight at a reset are not cancelled. Each read identifier holds
a 3-bit miss entry and a 5-bit reset generation. The generation register has
no reset and advances once on each fall of the home's local reset, so data
returned for a read from before a reset matches no entry in flight and is
accepted and dropped. The generation repeats after 32 resets. With resets at
least 300 cycles apart (start to start), 31 further resets take at least
9,300 cycles, so a host that answers every read within 9,000 cycles (8.5 us)
never returns data into a later generation of the same value.

Data Flow
=========

The top computes the hash of the key index ahead of its ingress register.

* ``h = key[7:0] ^ key[15:8] ^ key[23:16]``
* pipeline ``h[1:0]``, pipeline set ``h[7:2]``, home set ``h[7:0]``
* tag ``key[23:8]``, so the hash is invertible and no two keys alias
* bucket ``key[10:0] ^ key[21:11] ^ key[23:22]`` (11 bits), the same at every
  level

Each port accepts up to two requests a cycle, lane 0 older, and records the
pipeline and tag of each request in its order queue (32 entries). A port's
requests to one pipeline are dispatched in acceptance order. The top checks
address bits 63:48 and marks a request that fails. Such a request is answered
``ADDRESS`` by its pipeline, in its own slot and without a lookup.

A request is dispatched only against an input-queue credit of its pipeline and
a free completion slot. The slot number travels with the access through the
pipeline and the replay buffer, and P5 writes the result into that slot. Each
pipeline presents the two oldest slots of each port, and the top retires them
in slot order, so the responses of a port leave in acceptance order whatever
order the pipelines finish in. Each port has two egress registers, lane 0
older, and a new pair (or a single response in lane 0) is loaded only when
both are empty or being emptied in that cycle.

Pipeline Stages
---------------

The stages of a hit are listed in the following table, for a request accepted
at a top port in cycle ``a``.

=====  =========  =======  ========================================================================
Stage  Cycle      Level    Work
=====  =========  =======  ========================================================================
T1     a          top      acceptance, hash, ingress skid register at the west edge
P0     a + 1      pipe     dispatch, input queue bypass, arbitration, tag and replica read address
P1     a + 2      pipe     tag and replica data, replay buffer match on the bucket
P2     a + 3      pipe     tag compare, way select, cached against replica version, context address
P3     a + 4      pipe     context data, fill and clear writes
P4     a + 5      pipe     variant, domain, access and bounds checks
P5     a + 6      pipe     translation, completion slot written
E1     a + 7      top      retire of the two oldest entries of each port, egress registers
       a + 8      top      response valid at the port
=====  =========  =======  ========================================================================

The hit latency is 8 cycles, against the limit of 9. The access's version
check uses the replica as it stands at the end of cycle ``a + 6`` (section
6.2).

P0 arbitrates, in falling priority, a fill or tag clear, a replayed access and
a new request. A fill or clear is an operation that enters at P0 like an
access. P1 reads the four tag words, P2 chooses the way and P3 writes the tag
word (and for a fill the context). Because that write at P3 meets the tag read
of the operation two stages behind, P0 issues nothing in the second cycle
after a fill or clear enters.

Throughput
----------

Four accesses a cycle are reached when the four lanes carry keys of four
different pipelines, all hits. Each pipeline takes one operation a cycle. With
independently hashed keys a lane waits at its head while its pipeline is
busy. That rate is measured and reported beside the target, and is not held
to it. Section 11.1 derives the margin.

Pipeline Ports
--------------

``kce_pipe`` is hardened on its own, with the parameter ``REPLAY_DEPTH``, and
its ports are given in the following table. Widths are in bits. Completion
group ``g`` is ``2 x port + k``, in which ``k`` = 0 is the port's oldest slot
not yet retired and ``k`` = 1 the slot after it.

==================  =====  =========  ==============================================================
Port                Width  Direction  Use
==================  =====  =========  ==============================================================
``clk``             1      in         core clock
``rst_n``           1      in         reset, active low, synchronous
``scan_en``         1      in         scan shift enable, test enable of every clock gate
``scan_in``         24     in         one bit a scan chain
``scan_out``        24     out        end of each scan chain
``pipe_ready``      1      out        high once the sweep after reset is done, and no request, fill
                                      or broadcast may be presented before it
``req_wake``        1      in         high in every cycle in which ``req_valid`` can be
``req_valid``       1      in         request, only against an input credit
``req_port``        1      in         port of the request, 0 transmit, 1 receive
``req_slot``        3      in         completion slot, handed out 0 to 7 in order per port and
                                      reused after its retire
``req_key``         24     in         key index
``req_set``         6      in         pipeline set
``req_bucket``      11     in         version bucket
``req_variant``     8      in         key variant
``req_vaddr``       48     in         virtual address bits 47:0
``req_addr_error``  1      in         address bits 63:48 not zero
``req_length``      16     in         length in bytes
``req_access``      8      in         access bits requested
``req_domain``      24     in         protection domain
``req_credit``      1      out        one of the top's 4 input credits back for each pulse
``cpl_valid``       4      out        bit ``g`` high while group ``g`` holds a result
``cpl_status``      32     out        status of group ``g`` in bits ``8g+7:8g``
``cpl_haddr``       192    out        host address of group ``g`` in bits ``48g+47:48g``
``cpl_retire``      4      in         bit ``g`` retires the slot shown in group ``g`` at that edge,
                                      only while it is valid, and the second of a port only
                                      together with the first
``fetch_valid``     1      out        fetch of a key from the home
``fetch_key``       24     out        key of the fetch
``fill_valid``      1      in         fill from the home, at most one an edge and only for an
                                      outstanding fetch
``fill_key``        24     in         key of the fill
``fill_context``    128    in         key context
``fill_version``    8      in         master version of the key's bucket
``fill_absent``     1      in         table entry of the key not present
``bcast_valid``     1      in         version broadcast, at least two cycles apart
``bcast_clear``     1      in         tag clear of the key, only against one of the 4 credits that
                                      ``clear_done`` returns
``bcast_key``       24     in         invalidated key
``bcast_bucket``    11     in         bucket of the key
``bcast_version``   8      in         new version of the bucket
``clear_done``      1      out        one clear credit back when the tag clear is written
==================  =====  =========  ==============================================================

Pipeline Tables
===============

Each pipeline holds the tables given in the following table.

=================  ================  =======================================================
Table              Entries           Held per entry
=================  ================  =======================================================
input queue        4                 the dispatched request, bypassed when empty
replay buffer      ``REPLAY_DEPTH``  the whole access and its state, ordered per bucket
completion slots   8 per port        status, host address, valid
fill queue         8                 key, context, version, absent
clear queue        4                 key of a tag clear
fetch table        8                 key of an outstanding fetch, stale mark
=================  ================  =======================================================

Input Queue
-----------

The input queue, its credit logic and P0 run on the free-running clock
branch. ``req_credit`` pulses when P0 takes an entry from the queue or the
bypass. The credit returns to the top 2 cycles after dispatch, so two of the
four entries cover the loop and two absorb P0 cycles taken by replays, fills
and clears. The entry at the write pointer is loaded only in a cycle in
which P0 cannot take a new request through the bypass, so its bank gate is
shut while requests pass the bypass.

Replay Buffer
-------------

An access parks when its tag misses, when the cached version differs from the
replica, when the entry is absent with a stale version, or when its bucket
already has parked accesses. A forced replay hits any tag of its key, stale or
not, and takes it whatever its version, the edge rule and the clear queue
say. It was released by a fill that was read after it was accepted, or after
the last invalidate of its key that completed before it was accepted, so
every entry that it can find is new enough for it. This bounds its latency by
one fetch after it parks, however often its key or bucket is invalidated. An
access keeps the forced mark until it completes. Its way can be replaced
before it replays only while it waits in bucket order behind an older access
(see the hold of fills below). It then misses, waits on a fetch made after
the fill that released it, and takes that fill whether stale or not. A forced replay behind
an access of its bucket that the edge rule converts at the same edge parks
too, without a fetch, so that it completes after that access and from the
same entry or a newer one. The first access to a missing key sends one fetch
to the home. P2's park decision is forwarded to P1's bucket match, so a second
access to a key that has just missed parks behind it and sends no second
fetch. At most one fetch per key and ``FETCH_LIMIT`` (8) fetches per pipeline
are outstanding. A parked miss whose fetch cannot be sent yet sends it later.

A new request is admitted at P0 only when the free replay entries exceed the
new accesses in P2 to P5 by two or more. The rule is registered a cycle ahead,
on the assumption that P0 takes a request in that cycle. A replayed access
keeps its own entry and is not counted. An invalidate can turn every new
access in P0 to P5 into a mismatch at one edge (section 6.2), and the rule
keeps an entry for each of them. At full rate P2 to P5 hold 4 new accesses, so
one request a cycle needs at least 6 free entries. ``REPLAY_DEPTH`` must
therefore be 6 or more. With the planned 8, two parked accesses can wait
before new requests are slowed. With ``f`` free entries, for ``f`` from 2 to
5, P0 admits ``f`` requests in 7 cycles, and with one free entry none.

Operations turned into mismatches in P3 to P5 have passed P2, where parking is
decided. Every parked operation is therefore written into the replay buffer
as it leaves P5, in pipeline order, and the P1 bucket match also looks at
operations marked to park in P2 to P5. This keeps the per-bucket order and
needs one buffer write a cycle.

When a fill of a bucket has written its tag at P3, the parked accesses of that
bucket replay in order through P0, ahead of new requests. Until each access
that a fill released has read the tags again and has either completed or
parked for a new fetch, fills of its set wait in the fill queue, so that a
later fill cannot evict the way that the access is about to hit. The hold is
kept for the class of the set's low three bits (``HOLD_SET_BITS``), so fills
of the seven other sets of that class wait as well: each replay entry
decodes its class, and each fetch entry reads one bit of the OR of those
decodes. A retry or a park in bucket order keeps the hold while the access is ready or in the
pipeline. The hold is registered one cycle after the release, so one fill of
the set can still enter at the next tag slot, and that fill cannot take the
released way, since the victim pointer has moved on from it (section Fill and
Clear Queues). An access that a fill released therefore hits the way that
the fill wrote, unless it waits in bucket order behind an older access in
between. Tag clears of its set can still retry it.

Completion Slots
----------------

A slot is held from dispatch (P0) to retirement in E1, 7 cycles at full rate,
so the 8 slots of a pipeline and port sustain one access a cycle. The top's
retire signal clears the slots and advances the pipeline's head for that port
in the same cycle. The head and the slot after it are held as one-hot pointers
on the free-running branch, and each of the four field groups of the
completion data (status and host address, 56 bits) has its own copy of both.
The ``cpl_status`` and ``cpl_haddr`` multiplexers therefore select straight
from flops, and no select flop drives more than one group. Because of the
retire rule of section 4.3, the pointers and their copies of a port are loaded
through one bank gate that is open in reset and while any slot of that port is
valid. The valid bits stay free-running.

Fill and Clear Queues
---------------------

Fills arrive from the home into a free-running receive register and the fill
queue, which has ``FETCH_LIMIT`` entries and cannot overflow. A fill installs
into the way that already holds the key, else into an invalid way, else into
a victim chosen by a round-robin pointer.

A broadcast with ``bcast_clear`` set queues a tag clear. The home starts an
invalidate only against a clear credit of the owning pipeline. When both
wait, fills and clears enter P0 in turn, and of several waiting fills the
lowest fetch entry enters first unless its set's class is held for released accesses
(section Replay Buffer). A clear does not free its way. It sets the stale bit of the tag word, and a stale tag hits only a
forced replay (section Replay Buffer). A fill takes the way that holds its
key even when its tag is stale, so a key never holds two ways. A stale way of
another key is not preferred to the victim, since the
forced replays of its key may not have reached it yet. The round-robin pointer
moves on from every way that a fill writes, so a way just written is never the
next victim. The pointer is shared by all sets, so fills of other sets can
bring it back to that way after one to three moves.

The broadcast also marks stale the fetch of the key while it is outstanding or
its fill waits in the fill queue. The broadcast that makes a fetch stale marks
early every access then waiting on it, and later broadcasts of the key mark
nothing, because an access that joined a stale fetch may have been accepted
after the first invalidate was complete. A stale fill writes its tag with the stale bit set. A
fill already in P0 to P2 writes its tag as it is, and the queued clear marks
it stale afterwards. When a fill writes its tag, the accesses waiting on it
are released, and each replays forced when the fill is not stale or the
access is early. An access that waits on a stale fill without being early
misses on the stale tag and fetches the key again.

Invalidates
===========

Invalidate Path
---------------

An invalidate command names a key. The home reads the master version row,
increments the byte of the key's bucket and writes it back. It clears the
key's backing entry, marks any miss entry of the key, and broadcasts the key,
bucket, new version and the owning pipeline to every replica through the home
channel. Each pipeline writes the byte with the replica's bit mask on its
free-running branch. The owning pipeline also queues a tag clear. A second
invalidate to the same master row takes its data from the home's write
stage. The home gives no slot to any operation in the cycle after an
invalidate, so broadcasts reach a pipeline's broadcast pins at least two
cycles apart. The pipeline relies on this spacing as a rule of its broadcast
input, since a held replica write (section 6.2) is taken from the receive
register one cycle after its broadcast.

The cycles of an invalidate accepted at the command port in cycle ``c`` are
given in the following table.

=========  =======  ==============================================================
Cycle      Level    Work
=========  =======  ==============================================================
c          top      acceptance, command ingress register at the south edge
c + 1      home     command register, clear credit of the owning pipeline taken
c + 2      home     master version row address
c + 3      home     row data, bucket byte incremented, write-back, broadcast register
c + 4      top      home channel register
c + 5      pipe     broadcast receive register
c + 6      pipe     replica byte written at the end of the cycle, edge rule applied,
                    or the write held when P0 reads the written row at that edge
c + 7      pipe     held byte written at the end of the cycle
=========  =======  ==============================================================

Accepted to all replicas written takes 7 cycles, or 8 in a pipeline that
holds the write, against the limit of 9. The
backing entry is cleared in the home's tag slots of cycles ``c + 2`` to
``c + 4``, long before any refetch caused by the new version reaches the home.

Edge Rule and Completion
------------------------

At the edge ``W`` that ends the write cycle of a broadcast of bucket ``B``
(``c + 6``), every operation of bucket ``B`` in P1 to P5 becomes a
mismatch, and so does the operation entering P1 at ``W``, whose read address
is captured at the same edge. That read returns the old row, because a
write to the row being read is held, as described below. No version check
after the write therefore uses the old version.

The 1R1W macro returns undefined data for the whole row when one row is read
and written at the same edge, and its model returns the old row inverted. A
read at ``W`` of another bucket of the written row would then compare its
tag against undefined data, mismatch and fetch again. The pipeline holds
such a write for one cycle instead. ``read_collide`` is high when P0 issues
a replica read (a replay or a new request) whose bucket bits 10:3, the macro
and the row, equal those of the receive register. With a broadcast in the
receive register, the write is then not made at ``W``, the read returns the
row intact, and the held byte is written at ``W + 1`` from the receive
register, which the spacing of broadcasts keeps unchanged. A read of the
held row of the held macro at ``W + 1`` is not issued to that macro
(``ren_in`` low, while the tag macros and the other replica macro read), so
the macro's read data still holds the intact row of ``W``. P1 takes its byte
from that data, with the held version in place of the byte of ``B``. From
``W + 2`` the macro holds the written row. Every read captured at or after
``W`` therefore sees the new version of ``B`` and the intact bytes of the
row's other seven buckets. Fills and tag clears issue no replica read, so
they never hold a write. The registers of the held write are given in the
following table. They are on the free-running branch with the replica write
port.

==================  ======  ===========================================================
Register            Flops   Contents
==================  ======  ===========================================================
``write_held``      1       the write of the receive register is held and is made at
                            the end of this cycle, reset low
``read_held``       1       the access now in P1 read the held row at the held write's
                            edge and takes ``held_version`` for the byte of the held
                            bucket, reset low
``held_version``    8       version of the held write, loaded while ``write_held`` is
                            high, no reset
==================  ======  ===========================================================

In P1 of a read at ``W + 1`` the held bucket is ``previous_bucket``, which
changes only at the next broadcast's write edge, ``W + 2`` at the earliest.
``held_version`` is read only while ``read_held`` is high, so its power-up
value reaches no output. The design relies on the macro keeping its read data
while ``ren_in`` is low, as the project's macro model does. The kit's Liberty
abstract of ``fakeregfile_128x64`` states no function for the read port, so
this rests on the model and on the macro that replaces it.

The request pins' share of the replica read, the row compare and the last
gates of both macros' ``wen_in`` and ``ren_in`` sit in ``kce_pipe_collide``.
Every other term comes from registers (the sweep, the receive register's
valid bit and macro bit, ``write_held``, the compare of the queue head and
the replay candidate). Synthesis maps the block's gates on their own, since
the mapper takes every input as arriving at the start of the cycle and
otherwise builds the compare as a chain. These paths share the 150 ps P0
segment of the request path budget (section Cross-Boundary Paths). On the
synthesized netlist with ideal clocks the compare and the enable take five
gates after the pins.

A reset whose first cycle is ``W + 1`` still makes the held write, because
``write_held`` was set at ``W``. A reset whose first cycle is ``W`` with a
colliding read loses the write. The sweep that follows clears every replica
and the master versions in both cases, so no response changes.

An invalidate is complete when every replica holds the new version, at the
end of cycle ``c + 6``, or of ``c + 7`` in a pipeline that holds the write.
A read at ``W + 1`` of a held write already takes the new version, so no
access sees the difference. The old tag can still be present in the owning
pipeline until its clear is done, but it no longer matches. A request
accepted in cycle ``a`` is checked against the replica at the end of
``a + 6``, so without contention every request accepted at or after ``c``
sees the new version. A response computed from the old entry belongs to a
request accepted before ``c``. It can leave until cycle ``c + 7`` without
contention, and later when its response lane is not ready, because its
result waits in its slot and egress register.

Versions are 8 bits and wrap. A revoked key is never left valid, because the
owning pipeline marks its tag stale, a fill of the key that was under way is
written stale, and the home installs no host data for a miss entry that an
invalidate has marked.

Home
====

Fetches from the four pipelines enter one queue per pipeline (``FETCH_LIMIT``
entries each) through the home channel. The home takes them round-robin, one a
cycle when it can. A lookup reads both backing tag macros (ways 0 and 1, ways
2 and 3), all four context macros and the master version row in one cycle. A
hit sends a fill with the context and the bucket's version as read in that
cycle.

A miss allocates one of 8 miss entries and reads the 32-byte entry at
``TABLE_BASE + key * 32`` with identifier ``{generation, entry}``. Returned
data whose entry has been marked by an invalidate is sent to the pipeline as a
fill without being installed, and the pipeline writes it stale. Otherwise a
present entry is installed in the backing cache and the fill is sent with the
current master version. A missing entry is not installed and its fill carries
``absent``.

The states of a miss entry are given in the following table. A read exists
from its transfer on ``host_req``, so host data is matched to an entry only
from the edge of that transfer on. Data that carries the identifier of a
read still in the request stage or waiting for ``host_req_ready`` is dropped,
and an entry can be freed and allocated again only after its read has been
accepted by the host.

================  ==============================================  ==========================================
State             Meaning                                         Next state
================  ==============================================  ==========================================
``ENTRY_FREE``    free                                            ``ENTRY_LOOKUP`` on allocation
``ENTRY_LOOKUP``  data cycle of its lookup                        ``ENTRY_FREE`` on a hit, ``ENTRY_SEND``
                                                                  on a miss
``ENTRY_SEND``    read waiting for the request stage              ``ENTRY_ISSUE`` when taken into the stage
``ENTRY_ISSUE``   read in the request stage or waiting for        ``ENTRY_WAIT`` one cycle after the
                  ``host_req_ready``                              transfer (``host_req_valid &&
                                                                  host_req_ready``)
``ENTRY_WAIT``    read in flight                                  ``ENTRY_FREE`` when its data issues
================  ==============================================  ==========================================

The backing tag macros have no write mask. An install or a clear is therefore
a read-modify-write of the tag word in two consecutive home slots, with no
other access to that set in between. The miss entry stays allocated until the
install's write slot, and the mark of an invalidate is checked in that slot.
An invalidate that arrives before it drops the data, and one that arrives
after it clears the installed entry.

The host ports are registered at the home's north edge, which lies on the die
edge, and every bit of ``host_req_addr`` leaves a register. Bits 4:0 are
carried from the table base register, which holds them at zero. The fetch
queues, the command register and the host data register are on the home's
free-running branch, so a fetch, a command or host data lands in a register
and opens the root gate for the cycle that follows. A read waiting for
``host_req_ready`` keeps the root gate shut, so its transfer is captured on
the free-running branch as well (``request_sent`` and the entry of
``host_req_id``). That register opens the gate for the next edge, at which
the entry moves to ``ENTRY_WAIT``, and it also matches data taken at the
edge of the transfer itself.

Memories
========

Every macro sits behind a wrapper (``kce_sram_*``) with a behavioural model
for simulation. Read data appears in the cycle after the address is captured
and holds until the next access. The 35 macros are listed in the following
table, in which ``b`` is the bucket.

======================  ============  =====  ============================  ===============================================
Macro                   Size (um)     Count  Use                           Bit mapping
======================  ============  =====  ============================  ===============================================
``fakeram7_64x28``      14.6 x 6.0    16     pipeline tags, one a way,     row = set, [0] valid, [1] absent,
                                             4 a pipeline                  [17:2] key[23:8], [25:18] version, [27:26] zero
``fakeram_256x128``     16.7 x 84.0   4      pipeline contexts,            row = {set, way}, context bits 127:0
                                             1 a pipeline
``fakeregfile_128x64``  8.4 x 33.6    8      version replica, 1R1W,        macro = b[10], row = b[9:3], byte = b[2:0],
                                             2 a pipeline                  write mask all ones on that byte
``fakeram_256x128``     16.7 x 84.0   4      backing contexts, one a way   row = home set, context bits 127:0
``fakeram7_256x34``     8.9 x 42.0    2      backing tags, two ways a      row = home set, 17 bits a way, valid and
                                             word                          key[23:8]
``fakeram_256x64``      16.7 x 42.0   1      master versions               row = b[10:3], byte = b[2:0]
======================  ============  =====  ============================  ===============================================

The context layout is the one of the table entry in the KCE Interface
Specification, section 6 (Key Context and Table Entry). Each macro is taken
at 1.5 mW for power and IR drop.

Clock Gating and Scan
=====================

Each partition has one root clock gate (``kce_clock_gate``, an ASAP7 ICG),
whose test enable is ``scan_en``. The branches of a pipeline are given in the
following table.

=================  ===============================================================
Branch             Registers and macros
=================  ===============================================================
free-running       input queue and credit, P0 arbitration, tag and replica macros,
                   P1, fill and broadcast receive registers and queues, replica
                   write port and held write, completion valid bits and head
                   pointers, sweep
gated              P2 to P5, context macro, replay buffer, completion slot data
=================  ===============================================================

A request's first two stages therefore need no gated clock, and broadcasts
reach idle replicas. The enable of a pipeline's gate is the OR of the
following terms, each of them a flop known one cycle before the gated stage
that needs the clock:

* the partition reset and the sweep
* a valid operation in P1, P2 or P3 to P5
* an occupied replay buffer

Fills and tag clears need no term of their own, because every outstanding
fetch has a parked access waiting for it and a clear enters through P1. The
home's enable is the OR of its local reset copy and the busy flags of its
issue, miss, host and update logic, all of them flops. The top's lane logic
(ingress, order queues and egress) has a gate of its own, whose enable
register is set while a request of either port is outstanding, while a
pipeline owes input credits, and through reset.

Synthesis adds a register-bank clock gate (``ICGx1``) for each enable, with
the same test enable. Nearly every bank on a free-running branch, the top's
own registers included, is loaded through such a gate. The banks given in the following table sit on a free-running branch and hold
their gate shut in every idle cycle. Each enable is built from registers, or
from a port whose budget leaves room for the gate's setup.

=========================  ==========  ==============================================================
Bank                       Registers   Enable
=========================  ==========  ==============================================================
input queue entry ``i``    150 each    ``entry_load && write_pointer == i``, with ``entry_load =
                                       (count != 4) && (head_valid || !p0_open)``
P1 data                    157         ``p1_load = req_wake || head_valid || replay_valid ||
                                       fill_valid || clear_valid``
completion pointers        80 a port   ``pointer_load = !rst_n || (|valid)``
home host data register    137         ``response_load = host_rsp_valid && host_rsp_ready``
held replica version       8           ``write_held``
top event counter          32 each     ``!rst_n`` or an event of the counter
top register port inputs   49          ``reg_req``
top table base             27 and 59   ``!rst_n`` or a write of the low or the high half
=========================  ==========  ==============================================================

``p0_open`` (``admit && !p2_tag_op && !tag_issue && !replay_valid``) is high
when P0 would take a new request in the present cycle. ``req_wake`` is the OR
of the top's lane-head target registers for the pipeline. ``host_rsp_valid``
reaches the host data gate through one AND with the held ready register, ahead
of any hold buffer at the pin. P1 data and entries 1 to 3 of the input queue
keep their power-up value until their first load, and every use of them is
qualified by a valid bit.

An idle engine clocks its valid bits, pointers, credits, handshake and
receive registers, resets, the sweep row and the gates themselves. The tree is balanced across the gated and free-running
branches, and hold between them is repaired, including the boundaries at
the P1 data and completion pointer gates.

Full scan uses multiplexed scan flops (``SDFH``), swapped and stitched by the
project's own script. Every chain holds at most 250 flops. The chain counts
follow the flop counts of the first synthesis (run synthesis-1) and are set in
``kce_pkg``. They are given in the following table, with the pipeline's flops
as stitched in run held-write-1.

==================  ======  ======  ================  ======================
Level               Flops   Chains  Flops a chain     ``scan_in`` bits
==================  ======  ======  ================  ======================
``u_pipe0``         5,814   24      242 or 243        23:0
``u_pipe1``         5,814   24      242 or 243        47:24
``u_pipe2``         5,814   24      242 or 243        71:48
``u_pipe3``         5,814   24      242 or 243        95:72
``u_home``          1,798   8       224 or 225        103:96
``kce_top`` own     4,628   20      231 or 232        123:104
==================  ======  ======  ================  ======================

``scan_in`` and ``scan_out`` are 124 bits wide, and ``scan_out`` uses the same
bits.

Floorplan
=========

Die and Partitions
------------------

The die is a tall rectangle held at 2:1, with the long west edge for the
lanes. Each partition outline is sized from its first synthesis at 52%
starting utilization of its rows, within the die-area goal of each outline
(13,600 um2 for the home, 9,350 um2 for the pipeline), and the die follows.
The outlines are given in the following table.

=============  ==================  ==========  ===================================================
Partition      Outline (um)        Start       Note
=============  ==================  ==========  ===================================================
``kce_pipe``   92.340 x 100.440    52.2%       SRAM bottoms on a 2.16 um grid (run route-pipe-1)
``kce_home``   52.866 x 257.040    52.7%       8.64 um route channel without rows between the
                                               SRAM columns (run groute-home-1); the widest
                                               outline within the die-area goal
=============  ==================  ==========  ===================================================

The die height is set by the pipeline stack, four outlines with 10 um
channels and 10 um margins, which gives 451.7 um, so the die is about
226 x 452 um. The home is narrow and tall, so the lane strip takes the width
that the partitions leave, about 68 um against the 36 um first planned. The
regions are given in the following table, derived by the top floorplan
script from the outlines above.

=======================  ===============  ===================  ===============================================
Region                   x (um)           y (um)               Contents
=======================  ===============  ===================  ===============================================
lane strip               0 to 68.5        full height          ingress, steering, order queues, egress
pipelines                68.5 to 160.9    100.44 high each     ``u_pipe0`` to ``u_pipe3``, south to north,
                                                               from y = 9.8, channels of 10.15 um
home channel             160.9 to 171.1   full height          fetch, fill, broadcast and clear registers
``u_home``               171.1 to 223.0   194.7 to north edge  home, SRAM in two columns with a route channel
south-east               171.1 to 225.8   0 to 194.7           command ingress, registers, reset
=======================  ===============  ===================  ===============================================

The last top floorplan still used the home's 44.118 um view and gave a die
of 226.368 x 451.728 um with a lane strip of 76.6 um. Its channels measure
10.152 um between pipelines and 10.188 um to the home (channel check). All
four pipelines are placed unrotated (R0), so one pin assignment serves them
all.

Pins
----

The die pins are given in the following table.

====================================  ======  =====================================================
Interface                             Side    Placement
====================================  ======  =====================================================
request and response lanes            west    middle half of the edge, interleaved by bit, M4 and M6
``clk``, ``rst_n``, lane handshakes   west    centre of the edge
host interface                        north   over the home's own host pins, on the die edge
command, registers                    south   under the south-east region, M5 and M7
scan                                  south   under the pipeline column, M5 and M7
====================================  ======  =====================================================

Partition pins are on M4 on the west and east edges and on M5 on the north
and south edges, one pin a track. M6 is left to the partitions' supply
straps. Each pin is set by its edge and its place along the edge as a
fraction, so the assignment follows a resized outline. The partition pin
sides are given in the following table.

=================  ======  ==============================================================
Partition          Side    Pins
=================  ======  ==============================================================
``kce_pipe``       west    requests in the south half, ``clk`` at the centre, completions
                           in the north half, facing the lane strip
``kce_pipe``       east    reset, ready and scan in the south part, fetch, fill and
                           broadcast in the north part, facing the home channel
``kce_home``       west    fetch, fill, broadcast and clear, facing the home channel
``kce_home``       north   host interface, on the die edge
``kce_home``       south   ``clk``, reset, ready, scan, command and table base, facing
                           the south-east region
=================  ======  ==============================================================

Macros
------

Each pipeline's macros stand in two columns along its east side, every macro
unrotated with its pins on its west edge, facing the logic. The inner column
holds tag ways 0 and 1 over both replica macros, so the tag and replica reads
face the P1 logic. The east column holds tag ways 2 and 3 over the context
macro (84 um), which fits the 100.44 um height. A strip free of macros along
the east edge lets the east pins reach the upper layers. The macro bottoms
lie on a 2.16 um grid, a multiple of the row height and of the M4 pitch, so
the replica macros' M4 pins lie on tracks.

The home's macros also stand in two columns along its east edge. The east
column holds three backing context ways over the whole height. The inner
column holds the fourth context way, the master version macro and both tag
macros, stacked from the bottom. The 8.64 um channel between the columns has
no rows and carries wires only, and the logic takes the strip west of the
inner column and the rows above it, under the host pins.

Routing and Power
-----------------

Partitions route signals on M2 to M6, with M1 for pin access only, and bring
their supply pins out on M6. The top routes signals on M2 to M7 and carries
the supply on M8 and M9, joined to each partition's M6. The static IR-drop
limit of 2% per rail is shared because the drops of the two levels add. The
shares are given in the following table, at the typical corner's 0.7 V, where
sign-off measures the drop.

=====================  =====  ==========
Level                  Share  Drop
=====================  =====  ==========
each partition         0.5%   3.5 mV
top                    1.5%   10.5 mV
total                  2.0%   14.0 mV
=====================  =====  ==========

Inside a partition the M1 and M2 rails are joined to M5 straps at a 5.4 um
pitch, crossed by M6 straps, which are the partition's supply pins. The M2
rail is the weakest part of the path, so no cell should sit far from an M5
strap along its row. In the home the M5 straps are offset so that each
8.64 um row piece of the route channel holds two straps of each net, and no
row end is more than 2.9 um from one. The home's M6 straps are at 5.4 um.
In the pipeline each 6 um tag macro met only one M6 strap of each net at
that pitch, and read 0.82% of drop there (run pipe-ir-1), so the pipeline's
M6 straps are at 2.7 um, 37 pins of each net, and its SRAMs get their own
M5 straps at 0.54 um.

The top is fed over its M9 straps, and each partition draws its current at
the middle of its M6 supply pins, so the top's drop is set by the M6 run
from a pin's middle to the nearest M6-to-M9 stack and by the stack. A
pipeline draws 41.5 mW, 59.3 mA a rail at 0.7 V, so the top's 10.5 mV
allows 0.177 ohm a rail, or 3.4 ohm on each of the 19 pins of a net that the pipeline had at a 5.4 um M6 pitch. With
the kit's 1.32 ohm/um along a 0.288 um M6 pin and 8.2 ohm a V6 or V7 cut
and 6.3 ohm a V8 cut, this needs a stack of each net within about 1 um of
every pin's middle and more than a handful of cuts in it. The top grid
therefore has no M8 over the partitions, whose straps had kept stacks off
13 of the 19 pins of each net, and 0.544 um M9 straps in VDD and VSS pairs
1.0 um apart at a 10 um pitch, centred on the pipeline column. Each stack
has five columns at a 0.114 um cut pitch (15 V7 and 10 V8 cuts, about
1.2 ohm), and its 0.52 um M7 pads stay under M7's 640 nm width limit. The
pair spacing follows the deck's 1 um rule between long M9 edges. Sign-off
read 0.90% on VDD and 0.97% on VSS at the top with this grid (signoff-4),
against 5.37% and 3.11% with the M8 straps (finish-top-2).

Budgets
=======

Throughput
----------

The required check rate follows from the smallest key-carrying RoCEv2 packet,
98 byte-times, at 1.6 Tb/s in each direction.

* 1.6 Tb/s is 200 bytes/ns, and 200 / 98 = 2.041 packets/ns in each direction
* both directions need 2 x 2.041 = 4.08 G checks/s
* the engine gives 4 accesses x 1.0504 GHz = 4.20 G checks/s
* each port gives 2 x 1.0504 = 2.10 G checks/s against 2.04 needed

The margin is 2.9%. The bench's rate must be measured over a steady window,
because the 8-cycle fill and drain of the pipeline alone would bring a window
of 1,000 checks to 4.07 G checks/s. The workload run therefore counts the
responses from its 200th accepted request to its last, about 4,600 checks,
so the fill and drain fall outside the window, and fails below 3.96
responses a cycle.

Latency and Table Sizes
-----------------------

The main latencies and table sizes are derived in the following table.

==============================  ===========  ========  =============================================
Item                            Needed       Given     Reason
==============================  ===========  ========  =============================================
hit latency                     8 cycles     9 limit   section 4.1
invalidate latency              7 cycles     9 limit   section 6.1
ports open after reset          261 cycles   300       section 3
reset path                      5 cycles     8         reset reaches the last register, section 3
order queue per port            16           32        2 a cycle for 8 cycles, acceptance to E1
completion slots                7            8         per pipeline and port, held from P0 to E1
input queue                     2            4         credit loop of 2 cycles
replay entries                  6            8         one request a cycle, new accesses in P0 to P5
fill queue                      8            8         one entry per outstanding fetch
==============================  ===========  ========  =============================================

Cross-Boundary Paths
--------------------

The lane pins sit in the middle half of the west edge, so a lane bit runs up
to about 280 um along the lane strip and 68 um across it to the far
pipeline's request pins, and further to its tag macros. The path from T1 to
the capture of the tag and replica read address at the end of P0 is the
first timing risk. Its budget is given in the following table, for the slow
corner.

===================================================  =======  ==========
Segment                                              Level    Budget
===================================================  =======  ==========
period less setup uncertainty                                 922 ps
T1 clock to output, grant, 4:1 select, wire          top      600 ps
input queue bypass and P0 arbitration                pipe     150 ps
wire to the tag and replica macros                   pipe     80 ps
SRAM address setup (50 ps, derated 10%)              pipe     55 ps
margin                                                        37 ps
===================================================  =======  ==========

Tag macro 2 stands at the north end of the pipeline's east macro column,
the farthest of the four from the west request pins, and its request paths
missed setup by 7.2 ps at SS in runs pipe-6b to pipe-8, while its inputs
kept +32.7 ps of hold at FF and its read data +545 ps of setup at SS. Its
clock therefore passes one more BUFx12 than the other macros' (the tree
stage's ``macro_clock_delay``), about 22 ps at SS and 14 ps at FF. In
pipe-11 the tag macros' inputs meet setup by +0.6 ps (tag macro 2) and
+18.6 to +22.4 ps (the others) at SS, and hold by +18.5 ps at FF at tag
macro 2, on the flow's extraction.

The retire loop of E1 also crosses the boundary twice. The completion
outputs leave pipeline registers, the top selects the two oldest entries of
each port near the lane pins, and the retire signals return to the
pipeline's head registers in the same cycle. Inside the pipeline the
retire inputs take 138 ps of logic. With the top's share at 720 ps they
missed setup by 3.6 ps at SS (signoff-pipe-11), because the completion
registers' early clock at SS comes 47 ps before the late clock of the
register that the budget counts from, most of it the 5% derates of the
two clock paths. The top's paths into these pins kept +14.9 ps on the
pipeline's real views (signoff-top-10), so 10 ps of the top's share moved
to the pipeline, and the retire inputs meet in pipe-12 (signoff-pipe-12).
The request data fields then bind, at -0.8 ps on two endpoints, for the
same reason of derated clocks. Every path between the home channel and a partition runs
from register to register.

The top writes each partition's port budgets with its pin assignment. Each
group gets an arrival (inputs) or a required time (outputs) inside the
period, counted from the mean register arrival once the clock tree is built,
and a hold floor. The main groups of the pipeline are given in the following
table.

==========  ===========  ==========  ===================================================
Direction   Top's share  Hold floor  Ports
==========  ===========  ==========  ===================================================
in          600 ps       60 ps       request control (valid, port, slot, set, bucket,
                                     address error)
in          760 ps       60 ps       request data (key, variant, address, length,
                                     access, domain)
in          500 ps       60 ps       ``req_wake``
out         772 ps       0 ps        ``req_credit``
out         672 ps       0 ps        ``cpl_valid``
out         560 ps       0 ps        ``cpl_status``, ``cpl_haddr``
in          700 ps       60 ps       ``cpl_retire``
out         300 ps       0 ps        fetch, ``clear_done``
in          300 ps       20 ps       fill and broadcast
in          80 ps        20 ps       ``rst_n``
==========  ===========  ==========  ===================================================

The request data fields are only registered inside the pipeline, so 760 ps
leaves them 162 ps. Even the nearest pipeline is a T1 register, the dispatch
select and the lane strip's width away, so the request fields get a hold
floor of 60 ps. With 20 ps, hold repair at the clock tree broke setup on
those fields (-72.6 ps, run cts-5). Each partition's ``rst_n`` arrives 80 ps
after the clock from its reset-tree register beside the pin, which leaves the
partition 842 ps for its reset fan-out. In the home that fan-out is the three
local copies only.

``cpl_retire`` had a hold floor of 20 ps until pipe-5, whose sign-off missed
hold by 4.8 ps at FF on these inputs, and hold buffers there could not be
placed without breaking setup. The retire decision leaves the top's order
registers through logic, and the top's sign-off of top-5 read at least
58.9 ps of hold slack at the pipeline pins at FF, so the floor is now 60 ps,
as for the requests, and the top's timing holds the rest.

``req_wake`` leaves the top's lane-head target registers and passes neither
the grant nor the 4:1 select, so it gets 500 ps over the same wire as the
request control. That leaves 422 ps for the wire from the west pins, an OR
of five terms and the setup of the P1 data gate. Each ``head_target``
register gets one more load, at the start of the T1 to P1 path. The budget
is not yet confirmed on the top's placed timing to ``u_pipe3``.

Timing Margins
--------------

Hold is repaired at global route, where buffers can still be placed.
Legalising the hold buffers moves registers and their clock wires and
undoes part of the repair, so every level repairs hold a second time on the
new routes. On the routed database every level takes Vt swaps. The
incremental route of inserted hold buffers did not converge on the routed
pipeline and top (runs eco-route-1, eco-route-2 and top-9), so both change
a buffer on a path still under the hold margin to a hold buffer of no
greater width at its place (8 cells on pipe-17, 3 on top-17b). Where a
setup miss is left on a path of SLVT cells, the top gives one of its cells
another size that fits at the same origin (1 cell on top-17b). The home takes slew and hold
buffers, and a driver whose net is over the slew limit less 10% on the
extracted wires is first sized up or given a buffer for its far loads,
since the resizer judges its own repairs there on wire-load models
(home-17).
The margins are given in the following table.

==========  ===========  ============================================  ==============
Level       Hold margin  Further hold margin                           Setup margin
==========  ===========  ============================================  ==============
pipeline    10 ps        none                                          0 ps
home        15 ps        20 ps on the fetch inputs                     0 ps
top         5 ps         30 ps on the port inputs and the scan input   15 ps, and hold
                         ports, 5% more early derate on the home's     repair keeps 10
                         arcs, and a delay cell on each scan input
                         under 15 ps plus 0.4 ps a micron of its net
==========  ===========  ============================================  ==============

The scan inputs' rate of 0.4 ps a micron comes from comparing the top's
global-route estimate of hold at its 4,633 scan inputs with extraction
(run top-si-1, on top-8): the estimate's error grew with the net, up to
59.8 ps on nets over 80 um. The rate was fitted on those databases, and
top-10 is the first build that used it: it gave 1,475 scan inputs a delay
cell and met hold at every corner (signoff-top-10). The home's delay cells
on scan inputs were tried once and taken out, since their incremental
route congested the home (run home-9a).

A partition's timing view holds one clock-to-output table a corner, which
``write_timing_model`` takes from the partition's late path. With nominal
delays the home's early path to a falling ``bcast_clear[1]`` is 516.8 ps at SS and
2.88 fF, against 534.8 ps in the view (home-5), so the top reads hold at the
home's outputs about 20 ps better than the home delivers. Flat timing found
the top's broadcast registers up to 23.1 ps short (flat-top-5), while the
top's own timing passed them, so the top's hold repair derates the home's
arcs by a further 5%, about 25 ps at SS.

Cells and Flops
---------------

The counts of the first synthesis (run synthesis-1) are given in the
following table against the plan. The partitions' counts are standard cells
after technology mapping, before scan, buffering and repair. The top's count
is taken after its first placement, with its port buffers.

=====================  ============  ========  ======  =================================================
Level                  Plan cells    Cells     Flops   Main registers
=====================  ============  ========  ======  =================================================
``kce_pipe``, each     21,000        19,719    5,651   replay buffer, fill queue, completion slots,
                                                       input queue, stage registers
``kce_home``           19,000        7,550     1,798   fetch queues (768 flops), miss entries
``kce_top`` own        12,000        23,955    4,628   order queues (1,750 flops), ingress skid
                                                       buffers (1,390), egress, home channel, registers
total                  115,000       110,381   29,030
=====================  ============  ========  ======  =================================================

The home's storage is almost all in its seven macros, and the top holds most
of the engine's in-flight state. Neither was padded or cut. The pipeline was
also synthesized at three replay depths, given in the following table.

============  ======  ======
REPLAY_DEPTH  Cells   Flops
============  ======  ======
4             17,389  4,976
8             19,719  5,651
12            24,206  7,014
============  ======  ======

``REPLAY_DEPTH`` stays at 8, the setting nearest the planned cell count.
Depth 4 cannot admit one request a cycle (section 5.2), and depth 12 would
need 29 scan chains in each pipeline.

The counts of the final databases of chain 10 (run checks-10, standard
cells with taps and repair buffers, without fillers) are given in the
following table. Scan, the clock trees, hold and slew repair, the port
buffers and, at the top, 1,475 delay cells on scan inputs added 23% to
the pipeline, 31% to the home and 37% to the top's own count.

=====================  ========  ==========================
Level                  Cells     Note
=====================  ========  ==========================
``kce_pipe``, each     24,198    pipe-8
``kce_home``           9,867     home-8
``kce_top`` own        32,817    top-10
total                  139,476   four pipelines counted
=====================  ========  ==========================

The pipeline's synthesis without and with the held replica write (runs
held-write-0 at bc38219 and held-write-1) is given in the following table.
The start utilization is that of the layout check's script on the
floorplan.

=============  ========  ======  ===========  ===============  ===========
Run            Cells     Flops   Bank gates   Cell area        Start
=============  ========  ======  ===========  ===============  ===========
held-write-0   19,815    5,804   60           2,969.3 um2      52.79%
held-write-1   19,417    5,814   61           2,972.1 um2      52.71%
=============  ========  ======  ===========  ===============  ===========

The mapper takes the whole partition in one pass, and its result depends on
the structure of the whole netlist. Seven functionally equivalent forms of
the held write gave between 2,966.2 and 3,005.0 um2 (run held-write-1), so
any RTL change can move the start utilization by about half a point, and
the form built is the second smallest of the seven.

RTL Freeze
==========

The RTL is frozen at commit eff1b76. Its last change gave the home a
registered host read strobe on its south edge for the ``HOST_READS``
counter, because the top's register block had loaded the host handshake
nets, whose die pins stand over the home's own pins, and the top's global
route overflowed there (run top-groute-2). The top's global route of the
frozen RTL has no overflow (run top-trial-1). A later RTL change needs a
reason from a report, a review or a failing test, and is recorded with it.

Changes after the freeze are given in the following list.

- The pipeline's P1 stage treats an access whose key has a tag clear in
  the clear queue as a mismatch, so it parks and fetches (the rule of KCE
  Protocol Models, section Tag Clear Queued at the Version Wrap). Reason:
  the bench run ``test=wrap`` failed on the frozen RTL, since a fill
  taking P0 in the cycle of the replica write held the tag clear back one
  cycle and an access in that cycle hit the revoked key's old tag after
  the version wrap. With the change every run of the bench passes.

- Enables for four register banks that were clocked while the engine is
  idle (the input queue entries, the P1 data, the completion pointers and
  the home's host data register) and a new pipeline input ``req_wake``
  from the top, as the KCE Idle Clock Gating Change designs them. Reason:
  the idle power check fails at 19.49% of full load against 15% (run
  checks-5), and run idle-breakdown-1 finds 17% of the idle figure in two
  banks whose gates never close and most of the rest in registers and
  trees on the free-running clock. No register is added or removed. The
  host data gate takes ``host_rsp_valid`` ahead of any hold buffer, as the
  review of the change requires (KCE Design Review, section Review of the
  Idle Gating Change). Every run of the existing bench passes on the
  changed RTL. The levels have not been rebuilt past synthesis, so the
  idle power check and the timing of the new enables are still to be
  run.

- A home miss entry counts as waiting for host data only from the transfer
  of its read, through the state ``ENTRY_ISSUE`` and the transfer register
  ``request_sent`` on the free-running branch (section Home). Reason: host
  data presented before the host had accepted the read was taken as its
  answer (bench run ``test=early_data``).

- The pipeline holds a broadcast replica write for one cycle when P0 reads
  its row at the write edge, and skips the macro's read of that row at the
  held write's edge (section 6.2). Fills and tag clears no longer read the
  replica. Reason: hits of the other buckets of an invalidated bucket's
  replica row were fetched again (bench run ``test=latency``).

- Tag clears and fills that an invalidate has overtaken leave stale tags,
  and accesses released by a fill replay forced (sections Replay Buffer and
  Fill and Clear Queues). The home passes host data of a marked miss entry
  to its pipeline without installing it (section Home). Reason: a request
  whose key or bucket was invalidated faster than a fetch completed was
  never answered while the invalidates went on (bench run
  ``test=progress``).

The partition outlines were sized at 52% starting utilization of their
rows, ``kce_pipe`` 92.340 x 100.440 um and ``kce_home`` 51.894 x
257.040 um, and gave a die of 225.792 x 451.728 um. The home was later
widened to 52.866 um, which brings it to 52.70% with its route channel
(13,588.7 um2, inside its die-area goal of 13,600 um2) and the die to
225.792 x 452.160 um. The pipeline starts at 52.71% (run held-write-1).

Targets
=======

The targets and the way each is measured are given in the following table.
Corners are SS, 0.63 V, 100 C, with hold also at FF.

=====================================  ===============================  =================================================
Target                                 Value                            Measured by
=====================================  ===============================  =================================================
core clock                             1.05 GHz (952 ps)                setup and hold in ``func``, extracted parasitics,
                                                                        flat across both levels
scan shift                             100 MHz                          timing in ``shift``, scan shift simulation
clock uncertainty                      30 ps setup, 8 ps hold           constraints of both modes
lane port delay                        380 ps                           port budgets in ``func``
command port delay                     430 ps                           port budgets in ``func``
register port delay                    475 ps                           port budgets in ``func``
host interface delay                   520 ps                           port budgets in ``func``
throughput                             4.08 G checks/s                  bench workload, ``checks_per_ns``
hit latency                            at most 9 cycles                 bench, ``hit_latency_cycles``
invalidate latency                     at most 9 cycles                 bench, ``invalidate_latency_cycles``
idle standard-cell power               at most 15% of full load         power analysis of the workload and of its idle
                                                                        stretch
SLVT share                             at most 28% of cells             cell count of the final netlist
starting utilization                   52% in each partition            floorplan check
static IR drop                         2% per rail, shared 0.5%/1.5%    IR-drop analysis, each SRAM at 1.5 mW
scan chains                            at most 250 flops, every gate    scan shift simulation through every chain
                                       transparent in shift
=====================================  ===============================  =================================================

No level is signed off. The figures of the released build (run signoff-5,
on pipe-5, home-5 and top-5, with the own checks of checks-5) are given in
the following table. Every timing figure is an estimate, because it rests
on the typical-only SRAM models.

=======================  ===========================================  ============
Target                   Figure                                       Run
=======================  ===========================================  ============
throughput               4.20 G checks/s                              signoff-5
hit latency              8 cycles                                     signoff-5
invalidate latency       6 cycles from acceptance to every replica    signoff-5
setup at SS              pipeline +2.6 ps, home +4.2 ps, top -27.1    signoff-5
                         ps, flat -48.6 ps                            flat-top-5
hold, worst corner       pipeline -4.8 ps, home -3.2 ps, top -12.4    signoff-5
                         ps, flat -23.1 ps                            flat-top-5
static IR drop           pipeline 0.34% / 0.42%, home 0.33% /         signoff-5
                         0.35%, top 1.03% / 0.91% of VDD
SLVT share               pipeline 5.82%, home 9.02%, top 8.60%        checks-5
starting utilization     pipeline 52.58%, home 52.70%                 checks-5
=======================  ===========================================  ============

Every level is routed to GDS with no router, DRC or LVS error. The open
items, with their causes, are listed in the project's sign-off list and
in the KCE Integration Notes, section 11 (Open Items). Figures in this
document that are not derived from a stated rule or taken from a named run
are estimates.
