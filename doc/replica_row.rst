..
   ------------------------------------------------------------------
   replica_row.rst
   Replica writes that meet a read of their row
   ------------------------------------------------------------------

==================================
KCE Replica Row Collision Change
==================================

.. sectnum::

Design
======

Each pipeline keeps its copy of the 2,048 bucket versions in two
``fakeregfile_128x64`` macros, with the macro chosen by bucket bit 10, the
row by bits 9:3 and the byte by bits 2:0. An access reads one row of both
macros at the end of P0, and a broadcast writes one byte of one macro at the
end of cycle ``c + 6`` of its invalidate. When the read and the write address
the same row of the same macro at one edge, the macro returns undefined data
for the whole row, and its model returns the old row inverted. The edge rule
converts only accesses of the written bucket, so an access of any of the
row's other seven buckets compares its tag against undefined data, finds a
mismatch and is fetched again from the home.

The change holds such a write for one cycle. The colliding read then returns
the row intact, and the held byte is written at the next edge. That edge can
meet a second read of the same row, so the pipeline captures the row as it
stands after the held write (the row image) from the intact read, and the
access that reads the row at that edge takes the image instead of the
macro's data. A write is held at most once, so no second buffer is needed,
and every read captured at or after the original write edge sees the new
version. The home, the top, the ports and the protocol rules are not
changed.

This is an RTL change after the freeze. Its reason is the failing run
``test=latency`` of the bench, whose neighbour sweep finds hits answered
after 27 to 29 cycles. It changes the timing of the replica write port and
adds registers to the pipeline, so it must pass the same review as an
architecture change before any RTL is written. It then enters the KCE Design
Specification (sections Invalidate Path, Edge Rule and Completion, Clock
Gating and Scan, Cells and Flops and RTL Freeze), the KCE Protocol Models
(section Timing Decisions) and the KCE Design Review. The files that it
touches are given in the following table.

==============================  ==========================================================
File                            Change
==============================  ==========================================================
``rtl/kce_pipe_issue.sv``       input ``write_row``, output ``read_collide``, row compare
                                of the request pins and of the other P0 sources
``rtl/kce_pipe_lookup.sv``      input ``read_collide``, held write (``row_write``), row
                                image and its forward into P1 (``row_forward``)
``rtl/kce_pipe.sv``             ``write_row`` from ``u_broadcast`` to ``u_issue``,
                                ``read_collide`` from ``u_issue`` to ``u_lookup``
``tb/kce_tb.sv``                new cases of section 6.2
==============================  ==========================================================

The RTL of the appendix has not yet been simulated, synthesized or timed.
Section 6.3 gives the state of the runs.

Fault
=====

The neighbour sweep of run ``test=latency`` invalidates a key of pipeline 0
in bucket ``B`` while pipelines 1 to 3 hit keys of the eleven buckets that
differ from ``B`` in one bit, one request a pipeline at each offset from -2
to 9 after the command. On the frozen RTL every hit of a bucket that differs
from ``B`` in bits 0 to 2 and is accepted at offset 5 is fetched again. The
run reports, for example, the following line.

.. code-block:: text

   bucket 6da next to the invalidated bucket 6db, offset 5: key 7b41b3
   answered after 27 cycles, a hit takes 8

Hits of buckets that differ in bit 10 (same row, other macro) or in bits 3
to 9 (other rows) stay at 8 cycles, and every response is correct. The
cycles of the failing hit are given in the following table, for a command
accepted in cycle ``c`` and the hit accepted in ``a = c + 5``.

======  =============================================================================
Cycle   Work in the pipeline of the hit
======  =============================================================================
c + 5   broadcast of ``B`` at the pipeline pins, captured in the receive register
c + 6   P0 of the hit reads row ``B[9:3]``, and ``B`` is written into the same row at
        the end of the cycle, so the read returns undefined data
c + 7   P1 takes its byte from that data, and the edge rule does not apply because
        its bucket is not ``B``
c + 8   P2 finds a version mismatch, and the access parks and fetches the key
a + 27  response after the fetch, the fill and the replay
======  =============================================================================

The limits that the fault breaks are the hit latency of at most 9 cycles
without contention and the KCE Interface Specification, section Caching and
Invalidates, by which an invalidate changes the latency of requests of its
own bucket only. About 7 of every 2,048 buckets are affected, at one offset
of each invalidate.

Options
=======

Six ways to remove the fault were worked through the frozen RTL, and a
seventh was set aside early. Their effects are summed up in the following
table. Latency is that of the hit of section 2, accepted at ``c + 5``.
Flops are per pipeline unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 13 17 24 24

   * - Option
     - Hit latency
     - Replicas written
     - Timing
     - Flops and ports
   * - write buffer with byte forward (section 3.1)
     - 8
     - ``c + 6`` or later, unbounded under a stream to the row
     - the late row compare selects address, data and mask of the write
       port
     - about 20, more for a second write to the row
   * - retry through the tag-write path (section 3.2)
     - 15
     - ``c + 6``
     - no change
     - none
   * - collision as contention (section 3.3)
     - 27 to 29
     - ``c + 6``
     - no change
     - none
   * - full row in the broadcast (section 3.4)
     - 8
     - ``c + 6``
     - all from registers
     - 120, 56 in the top and 56 in the home, 56 more pins on every
       pipeline and the home
   * - replica read at the end of P1 (section 3.5)
     - 8
     - ``c + 6`` or later
     - version compare in P2 from the macro's data
     - a write buffer as in section 3.1
   * - one held write with a row image (section 3.6, recommended)
     - 8
     - ``c + 6``, or ``c + 7`` when held
     - the late row compare gates the write enable only
     - 66

The edge rule, the bench and scan of each option are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - Option
     - Edge rule
     - Bench
     - Scan
   * - write buffer with byte forward
     - unchanged, with the buffered byte forwarded into P1
     - neighbour sweep, streams to one row, a second broadcast to a held
       row
     - about 20 flops a pipeline, chain count unchanged
   * - retry through the tag-write path
     - unchanged for ``B``, a row term added to ``p1_force``
     - the neighbour sweep fails as it stands, since it requires 8 cycles
     - no change
   * - collision as contention
     - unchanged
     - the neighbour sweep would accept a re-check at offset 5 on the row
     - no change
   * - full row in the broadcast
     - unchanged, with the written row forwarded into P1
     - neighbour sweep, back-to-back broadcasts to one row
     - 120 flops a pipeline (5,771 in 24 chains of at most 241), 56 in the
       home and 56 in the top, chain counts unchanged
   * - replica read at the end of P1
     - moves by one stage, to P2 to P5 and the operation in P1
     - as for the write buffer, and the stage table again
     - as for the write buffer, less ``p2_replica`` (8)
   * - one held write with a row image
     - unchanged, with a new reason for the operation entering P1
     - neighbour sweep and the three cases of section 6.2
     - 66 flops a pipeline (5,717 in 24 chains of at most 239)

The option set aside writes the replica on the falling edge of the clock,
half a cycle ahead of the read. The kit's abstract of the macro has no arc
between its read and write clocks and no rule for a write to a row whose
read data is still being driven, so the behaviour would rest on nothing. It
would also add a half-cycle path and an inverted branch to the free-running
tree, and the model's collision rule would have to change.

Write Buffer with Byte Forward
------------------------------

A write whose row is read at the same edge is not done. It moves into a
buffer (valid, bucket, version) and is tried again at every later edge, and
P1 replaces the byte of the buffered bucket with the buffered version while
the buffer holds it. The read at the write edge returns the old row intact,
so the row's other buckets keep their hits, and the edge rule stays as it
is.

The buffer drains only at an edge whose read is of another row. A stream of
hits to one row, which a single busy key produces, keeps it full for as long
as the stream lasts. Broadcasts are at least two cycles apart, but the next
one can arrive while the buffer still holds a write. When both are in one
macro and rows differ, one of them must be chosen at the edge from the read
row of that edge, which comes from the request pins at 600 ps. That choice
drives the address, data and mask of the write port, about 136 pins of each
macro, behind a compare, on the path whose budget leaves 37 ps (KCE Design
Specification, section Cross-Boundary Paths). When both address the row
that is being read, the buffer needs a second byte. The option meets the
latency, but its write port cannot be timed with confidence and its
worst case has no bound.

Retry Through the Tag-Write Path
--------------------------------

``p1_force`` already makes an access retry without a fetch when a tag write
at P3 meets its read. The same term can take an access whose row was written
at the edge that captured its read (``previous_valid`` with a matching row
and macro). The access then parks at P5, replays and completes as given in
the following table.

=======  ======================================================================
Cycle    Work
=======  ======================================================================
a + 1    P0, read of the row as it is written
a + 2    P1, ``p1_force`` set from ``previous_valid`` and the row compare
a + 6    P5, parked without a fetch, replay entry written at the end
a + 7    entry ready, replay candidate loaded at the end
a + 8    replay issued at P0, ahead of new requests
a + 14   E1, retire and egress registers
a + 15   response valid
=======  ======================================================================

The hit takes 15 cycles against the limit of 9, and every later access of
its bucket that reaches P1 while it is parked waits behind it, in order. The
option costs no register, but it does not meet the requirement.

Collision as Contention
-----------------------

The KCE Interface Specification could list, in section Caching and
Invalidates, a request accepted 5 cycles after an invalidate of a bucket in
its replica row as one that may take longer. The latency limit of the
requirements holds without contention, and a replica write that no request
caused is not contention for any resource that the request uses. The figure
would stay at 27 to 29 cycles. No target is relaxed, so this option is not
taken.

Full Row in the Broadcast
-------------------------

The home reads the whole master row of the bucket, 64 bits, and the replica
row of every pipeline equals it after each broadcast. If the broadcast
carried the written row, P1 could replace the undefined row of a colliding
read with it, selected by ``previous_valid`` and the row compare, all from
registers. The write port and the edge rule stay as they are.

The cost is 56 more bits on the broadcast, which the requirements name as a
known risk across the die. The home's broadcast register, the top's channel
register and every pipeline's receive register grow by 56 bits, each
pipeline keeps the written row one more cycle (64), and the pipeline and the
home gain 56 pins each, with their budgets and pin assignment. Every level
is touched for a fault inside the pipeline.

Replica Read at the End of P1
-----------------------------

The replica read address could be captured at the end of P1 from the P1
data registers instead of at the end of P0. The row compare would then be
between two registers, and the T1 to P1 path would lose two of its six macro
loads. The replica data would arrive in P2, beside the tag compare, and the
version compare would start about 240 ps into the cycle from the macro
instead of from ``p2_replica``, ahead of the park decision that P2 forwards
to P1 and to the replay buffer. A stream to one row still collides, so the
write buffer of section 3.1 is still needed, and the stage table and the
edge rule of the specification move by one stage. The option moves the risk
into P2 and removes none of the buffer's cases.

One Held Write with a Row Image
-------------------------------

A write whose row and macro are read at its edge is held for one cycle, as
in section 3.1, and the read returns the row intact. In the next cycle the
held byte is written unconditionally, and the row image (the intact read
data with the held byte merged in) is captured at the same edge. A read of
that row at that edge takes the image in its P1. The late compare gates only
the write enable, because the held write uses the address, data and mask
that the receive register still holds. The next broadcast can arrive two
cycles after the first at the earliest, so the held write never meets
another write, and no write is held twice. Section 4 gives the operation.

Recommendation
--------------

The change takes the option of section 3.6. It keeps the hit latency of 8
cycles on every bucket but the invalidated one, writes every replica within
8 cycles of the command against the limit of 9, touches only the pipeline,
and costs 66 flops a pipeline. Its one timing risk is the write enable of
the replica macros, which section 5 estimates and which the pipeline's
placed timing must confirm.

Operation
=========

Held Write and Row Image
------------------------

The write is held when P0 reads the written row of the written macro at
the write edge (``read_collide``). The new registers are given in the
following table. All are on the free-running branch with the replica write
port.

================  ======  ============================================================
Register          Flops   Contents
================  ======  ============================================================
``row_write``     1       a held write is due at the end of this cycle, reset low
``row_forward``   1       the access now in P1 read the row as the held write was
                          done, reset low
``row_image``     64      the written row after the held write, loaded with
                          ``row_write``, no reset
================  ======  ============================================================

The held write takes its address, data and mask from ``write_bucket`` and
``write_version`` of the receive register, which load only on a broadcast at
the pins. The home takes an invalidate in one slot and its tag write-back in
the next, so two broadcasts are at least two cycles apart, and the receive
register holds the held write through the cycle after the write edge. The
row of ``row_image`` is ``previous_bucket``, which loads at the write edge
and holds for at least two cycles. ``row_image`` is built from the read data
of the held write's macro, which at that point holds the intact read of the
write edge, with the byte of ``write_bucket[2:0]`` replaced by
``write_version``.

Invalidate Path
---------------

The cycles of a pipeline whose read meets the replica write are given in the
following table, for an invalidate accepted in cycle ``c``. Cycles ``c`` to
``c + 5`` are those of the KCE Design Specification, section Invalidate
Path.

=========  ============================================================================
Cycle      Work in the pipeline
=========  ============================================================================
c + 6      P0 reads row ``B[9:3]`` of macro ``B[10]``, so ``read_collide`` is high, the
           write is not done and ``row_write`` is set at the end, edge rule applied
c + 7      held byte written at the end, ``row_image`` loaded at the end from the read
           of ``c + 6``, ``row_forward`` set, the access that read at ``c + 6`` in P1
c + 8      an access that read the row at the end of ``c + 7`` takes ``row_image`` in P1
=========  ============================================================================

A pipeline whose read does not meet the write writes at the end of ``c + 6``,
as now. Accepted to all replicas written takes 7 cycles, or 8 in a pipeline
that holds the write, against the limit of 9. Every read captured at or after
the end of ``c + 6`` sees the new version. A read at that edge of the held row
returns the old row intact, and the edge rule converts it when its bucket is
``B``. A read at the end of ``c + 7`` takes the image, and later reads find
the macro written.

Edge Rule
---------

The edge rule is unchanged. At the edge ``W`` of a replica write of bucket
``B``, every operation of ``B`` in P1 to P5 becomes a mismatch, and so does
the operation entering P1 at ``W``. Only the reason for the last one
changes. Its read now returns the old version exactly, because the write of
its own row is held, instead of undefined data. The
sentence of the specification on undefined data becomes the rule of section
4.1, and the protocol model's decision that the undefined byte at ``W`` is
taken as the old version becomes exact, so the models need no change.

The rows of the written macro that are read at ``W`` are the only ones that
can collide, because the held write at ``W + 1`` addresses the row that was
read at ``W`` and the image covers a read of it. A read of the other macro's
row with the same number sees no write, and its data for the written macro
is not used. A fill or tag clear in P0 reads the replica as well and does not
use the data. Its read can hold a write, which is harmless.

Reset and Scan
--------------

In reset ``row_write`` and ``row_forward`` are low. A reset in the cycle of a
held write loses the write, and the sweep that follows clears every replica
and the master versions. ``row_image`` has no reset and is read only while
``row_forward`` is high, so no unknown value reaches P1 in the four-state
check. The three registers are ordinary scan flops, and the bank gate that
synthesis builds from the ``row_write`` enable takes ``scan_en`` as every
other gate does.

Timing and Area
===============

Write Enable
------------

The write enable of each replica macro now depends on ``read_collide``,
which follows the request pins. The compare is made beside the bypass
select, on the request pins and on the other P0 sources, so the pins pass
one 8-bit compare and the bypass mux. The paths into the macro pins are
given in the following table, in ps at SS from the mean register arrival,
with the budgets of the KCE Design Specification, section Cross-Boundary
Paths. The figures for the new path are estimates.

====================  ============  ==========================================  ====================
Macro pin             Pin arrival   Logic after the pins                        Loads
====================  ============  ==========================================  ====================
``raddr_in``          600           bypass mux and P0 fan-out, 150 budgeted     six macros, P1 data
``ren_in``            600           ``take`` and ``read_valid``                 six macros
``wen_in``, new       600           compare (about 45) beside the bypass mux,   one macro each
                                    select and two gates, about 90 in all
====================  ============  ==========================================  ====================

The macro's setup is 50 ps on both pins (55 ps derated), so the enable has
about the read address's 37 ps of margin or more, because its logic is of
the same depth and drives one pin instead of six macros and the P1
registers. The replica macros stand in the inner column, nearer the request
pins than tag macro 2, whose inputs meet setup by 0.6 ps in pipe-11. The
pipeline's timing must report ``wen_in`` of both replica macros by name at
SS before the change lands. The enable keeps the hold floor of 60 ps of the
request pins, against the macro's hold of 50 ps.

Other Paths
-----------

``row_image`` loads from the macro's read data (218 ps, 240 ps derated)
through one 2:1 mux per bit, and P1 gains one 2:1 mux between the macro's
data and the image ahead of the byte select, with its select from registers.
Both paths end in registers and keep more than 500 ps. The compare of the
other P0 sources and ``write_row`` start from registers.

Area and Scan
-------------

The change adds 66 flops, two 8-bit compares, one 8-bit compare in P1 and
128 2:1 muxes to each pipeline, about 250 cells or 1% of pipe-8's 24,198,
and no cell to the home or the top. Each pipeline's flops rise from 5,651
to 5,717, so the 24 chains hold 238 or 239 flops, under the limit of 250,
and the chain count is unchanged. The idle power does not change, because
``row_image`` is behind a bank gate that opens only on a held write, and no
read occurs in an idle pipeline.

Verification
============

Existing Runs
-------------

The neighbour sweep of run ``test=latency`` is the first cover. It flips
every bucket bit at least once and must report a hit of 8 cycles at every
offset from -2 to 9. Its request at offset 5 is the read that holds the
write. It reads the row alone, so it does not reach the row image. The other
runs cover the invalidate path under load, in particular the invalidate
sweep of ``test=latency``, which must still find the version change first
at offset 0 on every pipeline, ``test=invalidate`` with accesses at random
offsets, and ``test=wrap`` with a replica write in the cycle of a fill.

New Cases
---------

The cases given in the following table must be added, as phases of run
``test=latency``. Each asserts, besides the outcome named, that every
response matches the reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Case
     - Stimulus
     - Asserted
   * - row burst
     - A key of pipeline 0 in bucket ``B`` is rewritten and invalidated.
       Lane 0 sends back-to-back hits of pipeline 1 to buckets ``B ^ 1``
       and ``B ^ 6``, lane 1 hits of pipeline 3 to ``B ^ 0x400``, and lane
       2 requests of pipeline 2 to a rewritten key of ``B``, over 8 cycles
       that start at offsets -2 to 7 after the command, one start a round.
     - Lanes 0 and 1 answer every request in 8 cycles, so the reads at
       ``W`` and ``W + 1`` both keep their hits. Lane 2 returns the
       rewritten entry from offset 0, so the image carries the new version
       of ``B``.
   * - second write to the row
     - As the row burst, with a second key of pipeline 0 in bucket
       ``B ^ 3`` rewritten and invalidated two cycles after the first, the
       shortest spacing that the command port allows.
     - Lanes 0 and 1 stay at 8 cycles through both writes, so the second
       held write's image includes the first write.
   * - held by the queue head, a replay and a tag operation
     - A fill or a tag clear takes P0 of pipeline 1 in the cycle before
       ``W``, so the read of row ``B[9:3]`` at ``W`` comes from the input
       queue head. In further rounds a parked access of bucket ``B ^ 1``
       replays at ``W``, and a fill issues at ``W``.
     - Hits of the row at ``W + 1`` keep 8 cycles, and the replayed access
       is not fetched again. The compare of the other P0 sources, which
       the first two cases never use, is exercised.

The cases are aimed at a missing image forward, a held write that is not
written, an image merged at the wrong byte, and each of the two compares
stuck low. None of them has yet been seen to fail on a broken copy of the
RTL, and the sign-off mutants measure them once the RTL is written.

Runs Made
---------

The builds given in the following table were started on copies of the
repository, each with the existing bench and a trial version of the row
burst case of section 6.2. The bench's build compiles one C++ file of 40 MB,
and none of the builds had finished when this document was written, so no
result is given here and every claim of sections 2 to 5 rests on reading the
RTL.

=======================  ====================================================  ==========================
RTL                      Purpose                                               Runs
=======================  ====================================================  ==========================
frozen                   the fault of section 2 in the neighbour sweep         ``test=latency``
appendix                 every existing run passes, the row burst keeps hits   all twelve, ``row_burst``
appendix, no forward     the row burst fails at the read after the held write  ``test=latency``,
                                                                               ``row_burst``
retry of section 3.2     the figure of 15 cycles                               ``test=latency``,
                                                                               ``row_burst``
=======================  ====================================================  ==========================

The twelve runs must pass on the appendix's RTL, the neighbour sweep must
show a hit at every offset, and the invalidate sweep must keep its first
refetch at offset 0, before the change goes to review.

Specification Changes
=====================

The text of the KCE Design Specification changes as follows.

* Section Invalidate Path gains the rows of section 4.2 and the figure of 8
  cycles for a held write.
* Section Edge Rule and Completion replaces the sentence on undefined data
  with the held write and the row image of section 4.1.
* Section Clock Gating and Scan lists ``row_write``, ``row_forward`` and
  ``row_image`` on the free-running branch.
* Section Cells and Flops and the scan chain table take the flop count of
  section 5.3 once the pipeline is synthesized.
* Section RTL Freeze records the change with its reason.

The KCE Protocol Models, section Timing Decisions, states that the read at
``W`` returns the old version exactly. The KCE Interface Specification is
unchanged, since the change restores what section Caching and Invalidates
already states.

Appendix: RTL Change
====================

The change is given in the following unified diff against the frozen RTL.

.. code-block:: diff

   --- a/rtl/kce_pipe.sv
   +++ b/rtl/kce_pipe.sv
   @@ -117,6 +117,7 @@
      logic                                         read_valid;
      logic [SET_WIDTH-1:0]                         read_set;
      logic [REPLICA_ROW_WIDTH-1:0]                 read_row;
   +  logic                                         read_collide;

      logic                                         p1_valid;
      logic                                         p1_fill;
   @@ -249,9 +250,11 @@
        .clear_set       (clear_pick_set),
        .clear_issue     (clear_issue),
        .p2_tag_op       (p2_tag_op),
   +    .write_row       (replica_write_bucket[10:3]),
        .read_valid      (read_valid),
        .read_set        (read_set),
        .read_row        (read_row),
   +    .read_collide    (read_collide),
        .p1_valid        (p1_valid),
        .p1_fill         (p1_fill),
        .p1_clear        (p1_clear),
   @@ -278,6 +281,7 @@
        .read_valid      (read_valid),
        .read_set        (read_set),
        .read_row        (read_row),
   +    .read_collide    (read_collide),
        .p1_valid        (p1_valid),
        .p1_fill         (p1_fill),
        .p1_clear        (p1_clear),
   --- a/rtl/kce_pipe_issue.sv
   +++ b/rtl/kce_pipe_issue.sv
   @@ -46,10 +46,14 @@
      // Tag operation in P2 takes the tag port
      input  logic                                  p2_tag_op,

   +  // Replica row written at the end of this cycle
   +  input  logic [REPLICA_ROW_WIDTH:0]            write_row,
   +
      // SRAM read addresses, captured at the end of P0
      output logic                                  read_valid,
      output logic [SET_WIDTH-1:0]                  read_set,
      output logic [REPLICA_ROW_WIDTH-1:0]          read_row,
   +  output logic                                  read_collide,

      // P1 stage
      output logic                                  p1_valid,
   @@ -70,6 +74,8 @@
      logic                                         bypass;
      logic                                         p1_load;
      logic                                         p0_addr_error;
   +  logic                                         request_row_match;
   +  logic                                         other_row_match;
      logic [COUNT_WIDTH-1:0]                       new_in_flight_next;
      access_t                                      other_access;
      access_t                                      p0_access;
   @@ -120,6 +126,12 @@
      assign read_set    = p0_access.set;
      assign read_row    = p0_access.bucket[9:3];

   +  // Replica read of the row being written
   +  // Both compares run beside the bypass select, so the late request pins pass one compare and one mux.
   +  assign request_row_match = (req_access.bucket[10:3] == write_row);
   +  assign other_row_match   = (other_access.bucket[10:3] == write_row);
   +  assign read_collide      = read_valid && (bypass ? request_row_match : other_row_match);
   +
      // Alternate fills and clears when both wait
      always_ff @(posedge clk) begin
        if (!rst_n) begin
   --- a/rtl/kce_pipe_lookup.sv
   +++ b/rtl/kce_pipe_lookup.sv
   @@ -21,6 +21,7 @@
      input  logic                                  read_valid,
      input  logic [SET_WIDTH-1:0]                  read_set,
      input  logic [REPLICA_ROW_WIDTH-1:0]          read_row,
   +  input  logic                                  read_collide,

      // P1 stage
      input  logic                                  p1_valid,
   @@ -83,6 +84,11 @@
      logic                                         p1_convert;
      logic                                         p1_force;
      logic                                         forward_match;
   +  logic                                         row_write;
   +  logic                                         row_forward;
   +  logic [63:0]                                  row_image;
   +  logic [63:0]                                  row_merged;
   +  logic                                         row_match;

      logic                                         p2_fill;
      logic                                         p2_clear;
   @@ -134,6 +140,31 @@
        );
      end

   +  // Replica row collision
   +  // A write meeting a read of its own row is held for one cycle, so the read returns the row intact. The held
   +  // write meets the next read of that row at the following edge, and that read takes the row image instead.
   +  // Broadcasts are at least two cycles apart, so the receive register still holds the write.
   +  always_ff @(posedge clk) begin
   +    if (!rst_n) begin
   +      row_write   <= 1'b0;
   +      row_forward <= 1'b0;
   +    end else begin
   +      row_write   <= bcast_valid && read_collide;
   +      row_forward <= row_write;
   +    end
   +  end
   +
   +  for (genvar lane = 0; lane < 8; lane++) begin : g_merge
   +    assign row_merged[lane*8 +: 8] = (bcast_bucket[2:0] == 3'(lane)) ? bcast_version
   +                                                                      : replica_read_data[bcast_bucket[10]][lane*8 +: 8];
   +  end
   +
   +  always_ff @(posedge clk) begin
   +    if (row_write) begin
   +      row_image <= row_merged;
   +    end
   +  end
   +
      // Replica: macro bucket[10], row bucket[9:3], byte bucket[2:0]
      for (genvar half = 0; half < 2; half++) begin : g_replica
        logic                                       write_en;
   @@ -141,7 +172,7 @@
        logic [63:0]                                write_data;
        logic [63:0]                                write_mask;

   -    assign write_en   = sweeping || (bcast_valid && (bcast_bucket[10] == half[0]));
   +    assign write_en   = sweeping || (((bcast_valid && !read_collide) || row_write) && (bcast_bucket[10] == half[0]));
        assign write_addr = sweeping ? sweep_row : bcast_bucket[9:3];
        assign write_data = sweeping ? '0 : {8{bcast_version}};
        assign write_mask = sweeping ? '1 : (64'hFF << {bcast_bucket[2:0], 3'b000});
   @@ -162,7 +193,8 @@
      // P1: replica byte, bucket order, invalidate edge
      // ================================================================

   -  assign replica_word    = replica_read_data[p1_access.bucket[10]];
   +  assign row_match       = row_forward && (p1_access.bucket[10:3] == previous_bucket[10:3]);
   +  assign replica_word    = row_match ? row_image : replica_read_data[p1_access.bucket[10]];
      assign replica_version = replica_word[{p1_access.bucket[2:0], 3'b000} +: VERSION_WIDTH];

      // Parked accesses of the bucket ahead of a new access in P1, the P2 decision forwarded
