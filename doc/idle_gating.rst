..
   ------------------------------------------------------------------
   idle_gating.rst
   Bank clock gates that close in an idle engine
   ------------------------------------------------------------------

=============================
KCE Idle Clock Gating Change
=============================

.. sectnum::

Design
======

The idle power check of checks-4 reads 11.07 mW with no traffic against
56.39 mW at full load, 19.63% against the limit of 15% (TT, activity of the
gate-level workload). Run idle-breakdown-1 shows that no data net toggles in
the idle window, so the idle figure is clock power and leakage alone. Four
register banks of the pipeline and the home take the clock in every idle
cycle although nothing is written into them. Two have a bank gate whose
enable stays high whenever they could take a transfer. The other two sit on
the free-running branch with no enable, because the signal that decides their
write (``req_valid``, ``cpl_retire``) arrives late in the cycle.

The change gives each of these banks an enable that is high only in a cycle
in which the bank can be written. Every term of it is a register, or a port
whose budget leaves room for a gate's setup. Synthesis turns each enable into
a register-bank gate (``ICGx1``), whose test enable the scan stage joins to
``scan_en`` as for every existing bank. No register is added or removed, so
the flop counts and the scan chains stay as they are. The root gates and
their enables, the free-running branch of the tag and replica macros, the
replica write port and the protocol rules are not changed.

One port is added to the pipeline partition. ``req_wake`` is the OR of the
four lane-head target registers of the top (``head_target``) for that
pipeline. The top dispatches only from a lane head whose target register is
set, so ``req_wake`` is high in every cycle in which ``req_valid`` can be, and
it comes straight from registers loaded at the edge before the request's P1
capture.

This is an RTL change after the freeze. Its reason is the failing idle power
check of checks-4 and the breakdown of run idle-breakdown-1. It adds a
partition port and moves registers from the free-running branch behind gates,
so it had to pass the same review as an architecture change before any RTL
was written. It then enters the KCE Design Specification (sections Clock
Gating and Scan, Completion Slots, Cross-Boundary Paths and RTL Freeze) and
the KCE Design Review. The files that it touches are given in the following
table.

The RTL, the pin and the budget row are written as designed here, and the
existing bench passes on them. A trial synthesis of each level turns each
new enable into one bank gate and leaves the flop counts unchanged, so the
pipeline gains three gates (P1 data and one for each port's pointers) and
the home and the top none. The four cases of section 5.1 are in the bench,
in run ``test=latency``, and the four-state check sends a request to each
pipeline after reset. The levels are rebuilt from this RTL in chain 6.

====================================  ======================================================
File                                  Change
====================================  ======================================================
``rtl/kce_pipe_input.sv``             entry enable ``entry_load``, input ``p0_open``
``rtl/kce_pipe_issue.sv``             output ``p0_open``, P1 data enable ``p1_load``, input
                                      ``req_wake``
``rtl/kce_pipe_completion.sv``        pointer enable ``pointer_load`` for each port
``rtl/kce_pipe.sv``                   port ``req_wake``, ``p0_open`` from ``u_issue`` to
                                      ``u_input``
``rtl/kce_top.sv``                    OR of ``pipe_request`` for each pipeline to its
                                      ``req_wake``
``rtl/kce_home_host.sv``              host data enable ``response_load``
``flow/kce_top/pins_kce_pipe.tcl``    ``req_wake`` on the west edge beside ``req_valid``
``flow/kce_top/partitions.tcl``       budget row of ``req_wake`` (section 4.1)
``tb/kce_tb.sv``                      idle cases in run ``test=latency`` (section 5.1)
====================================  ======================================================

Register Banks
==============

The banks that the change gates are listed in the following table. The idle
power is that of run idle-breakdown-1 at TT for the whole engine. For the two
gated banks it is the power of the branch behind the gate that stays open,
registers and buffers together. For the two free-running banks it is the
run's 1.34 uW for an idle register on the free clock, without the clock
buffers that feed them.

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 28 10

   * - Bank
     - Module and registers
     - Registers
     - Present clock and enable
     - Idle mW
   * - input queue entry
     - ``kce_pipe_input`` (``u_input``): ``entry_access`` and
       ``entry_addr_error`` of the entry at the write pointer
     - 150 a pipeline, of 600
     - one bank gate for each entry, enabled by ``count != INPUT_DEPTH`` at
       the write pointer, which holds through idle
     - 1.546
   * - host data register
     - ``kce_home_host`` (``u_host``): ``response_id``, ``response_data``
     - 137
     - bank gate enabled by the ``host_rsp_ready`` register, which is high
       while the register is empty and the home is ready
     - 0.369
   * - P1 data
     - ``kce_pipe_issue`` (``u_issue``): ``p1_access`` (149),
       ``p1_replay``, ``p1_entry``, ``p1_fetch_index``, ``p1_addr_error``
     - 157 a pipeline
     - free-running, loaded every cycle
     - 0.840
   * - completion pointers
     - ``kce_pipe_completion`` (``u_completion.g_port[0..1]``): ``head``,
       ``next``, ``g_select[0..3].head_copy`` and ``next_copy``
     - 160 a pipeline, 80 a port
     - free-running, loaded every cycle from ``head_advanced`` and
       ``next_advanced``
     - 0.856
   * - total
     -
     - 2,005 in the engine
     -
     - 3.611

The completion valid bits (16 a pipeline) stay on the free-running branch,
since they drive the pointer enable and the top may retire in any cycle.

Enables
=======

The new enables are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Bank
     - Enable
     - Terms
   * - input queue entry ``i``
     - ``entry_load && write_pointer == i``, with ``entry_load =
       (count != INPUT_DEPTH) && (head_valid || !p0_open)``
     - ``count``, ``write_pointer`` and ``head_valid`` of ``u_input``, and
       ``p0_open = admit && !p2_tag_op && !tag_issue && !replay_valid`` from
       ``u_issue``
   * - P1 data
     - ``p1_load = req_wake || head_valid || replay_valid || fill_valid ||
       clear_valid``
     - ``req_wake`` from the top, ``head_valid`` from the input queue count,
       ``replay_valid`` from the replay buffer's pick register,
       ``fill_valid`` from a fetch entry in state ``FILLED``, ``clear_valid``
       from the clear queue count
   * - completion pointers of port ``k``
     - ``pointer_load = !rst_n || (|valid)``
     - ``rst_n`` from the top's reset-tree register, ``valid`` the port's
       eight slot valid bits
   * - host data register
     - ``response_load = host_rsp_valid && host_rsp_ready``
     - ``host_rsp_valid`` from the host pin, ``host_rsp_ready`` the held
       ready register inside ``u_host``

``p0_open`` is high when P0 would take a new request in the present cycle.
``take`` is written as ``(head_valid || req_valid) && p0_open``, which is the
present expression, and the bypass select is unchanged.

Input Queue Entries
-------------------

A request is pushed when ``push = req_valid && !(take && !head_valid)``. With
``take`` written over ``p0_open`` this is ``req_valid && (head_valid ||
!p0_open)``, so ``entry_load`` is high in every cycle with a push and never
reads ``req_valid``. In an idle pipeline the queue is empty, ``admit`` is high
(8 free replay entries against at most 5 new accesses in flight), and no tag
operation or replay is pending. ``p0_open`` is then high and every entry gate
is shut. The same holds at full load on hits, because P0 takes each request
in its own cycle.

The cases in which a request reaches the queue are given in the following
table. In every other cycle the request passes the bypass to P1 and no entry
is written.

=============================================  ================  ==============================
Request arrives                                Term              Entry gate
=============================================  ================  ==============================
first of a burst, pipeline idle                none              shut, bypass to P1
in the P0 cycle of a fill or tag clear         ``tag_issue``     open, request pushed
two cycles after a fill or clear enters P0     ``p2_tag_op``     open, request pushed
while a parked access is ready to replay       ``replay_valid``  open, request pushed
with the replay admission closed               ``!admit``        open, request pushed
behind a queued request                        ``head_valid``    open, request pushed
=============================================  ================  ==============================

A broadcast or tag clear to an idle pipeline (case b) and a fill into it (case
c) reach the queue only through the second and third rows, when a request
meets the operation's P0 cycle or the blank cycle after it. Host data (case
d) plays no part in the pipeline.

In reset ``admit`` is low, so ``entry_load`` is high and entry 0, at the reset
write pointer, loads the request pins, which the top holds at zero without a
grant, as now. Entries 1 to 3 keep old values, unknown after power-up, until
their first push. With an empty queue ``head_access`` now shows such an entry
instead of the request pins. A fill or clear takes its fields other than key
and set from it, and they set only the replica read row of the tag operation,
whose data is not used.

P1 Data
-------

P1 data must load in every cycle in which P0 issues, ``read_valid =
tag_issue || replay_issue || take``. A tag issue needs ``fill_valid`` or
``clear_valid``, a replay issue needs ``replay_valid``, and ``take`` needs
``head_valid`` or ``req_valid``. In the top, ``req_valid`` of a pipeline is
the OR of its lane grants, and a lane is eligible only while its
``head_target`` register for that pipeline is set, so ``req_valid`` implies
``req_wake`` in the same cycle. ``p1_load`` therefore covers every issue.

``p1_load`` also loads P1 data in some cycles with no issue, for example a
lane head waiting for a credit or a fill waiting for the tag port. These loads
are harmless, because every use of P1 data (the P2 capture, the replay
buffer's bucket match, the clear queue's key match and the replica byte
select) is qualified by ``p1_valid``. ``p1_valid``, ``p1_fill``, ``p1_clear``
and ``p1_new`` stay free-running with their reset, since they drive the root
gate's enable.

The first request of a burst after idle (case a) runs as in the following
table. Cycles are those of a request accepted at a top port in cycle ``a``,
as in the KCE Design Specification, section Pipeline Stages.

=====  =====  ==============================================================================
Cycle  Level  Work
=====  =====  ==============================================================================
a      top    request accepted, hash, lane head and ``head_target`` loaded at the end
a + 1  top    ``req_wake`` high from ``head_target``, grant, ``req_valid`` and the fields at
              the pipeline pins
a + 1  pipe   P0 takes the request through the bypass, ``p1_load`` high, P1 data,
              ``p1_valid`` and the tag and replica read addresses captured at the end
a + 2  pipe   ``p1_valid`` opens the root gate, P2 captures at the end
=====  =====  ==============================================================================

The hit latency stays at 8 cycles. A tag clear in the pipeline that owns an
invalidated key, with that pipeline idle (case b), runs as in the following
table for a command accepted in cycle ``c``.

=====  ==========================================================================================
Cycle  Work in the owning pipeline
=====  ==========================================================================================
c + 6  broadcast in the receive register, replica byte written and clear queued at the end, all
       on the free-running branch
c + 7  ``clear_valid`` high, so ``p1_load`` high, the clear issues when the tag port is free and
       P1 data takes its key and set
c + 8  ``p1_valid`` opens the root gate, P2 captures at the end
c + 9  tag word written at the end, ``clear_done`` set
=====  ==========================================================================================

A pipeline that does not own the key only writes its replica byte at the end
of ``c + 6``, on the free-running branch, and no bank of this change takes
part. A fill into an idle pipeline (case c) runs as in the following table
for a fill at the pipeline pins in cycle ``f``. The access that fetched the
key keeps the replay buffer occupied, so the root gate is open while the
queue, P1 and completion gates are shut.

==========  ======================================================================================
Cycle       Work in the pipeline
==========  ======================================================================================
f           fill in the free-running receive register at the end
f + 1       fetch entry to state ``FILLED`` at the end, on the root-gated clock
f + 2       ``fill_valid`` high, so ``p1_load`` high, the fill issues and P1 data takes its key
            and set
f + 3       P2 captures at the end
f + 4       tag and context written at the end, parked accesses of the bucket released
later       ``replay_valid`` high in the P0 cycle of each replay, so ``p1_load`` high
==========  ======================================================================================

In reset every term of ``p1_load`` is low, so P1 data keeps its old value,
unknown after power-up, until the first issue. Today it loads the zero
request pins in every cycle. Nothing reads it before ``p1_valid`` rises.

Completion Pointers
-------------------

``head``, ``next`` and their copies change only in reset and on a retire. The
top's order logic retires the first or second slot of a pipeline and port only
when that pipeline's ``cpl_valid`` for it is high (``first_valid`` and
``second_valid`` of ``kce_top_order``), and ``cpl_valid`` is the OR of the
port's valid bits under ``head`` or ``next``. A retire therefore implies
``|valid`` of the port in the same cycle, and ``pointer_load`` covers every
change. The pointers of a slot written at P5 in cycle ``w`` run as in the
following table.

=====  ====================================================================================
Cycle  Work in the port's completion logic
=====  ====================================================================================
w      slot data written on the root-gated clock, valid bit set at the end
w + 1  ``|valid`` high, so the pointer gate is open, E1 may retire from this cycle
r      retire, pointers advance at the end, and the last retire clears the last valid bit
       at the same edge
r + 1  gate shut once no slot of the port is valid
=====  ====================================================================================

In reset ``!rst_n`` opens the gate and the pointers load slots 0 and 1 (one-hot
1 and 2) in every reset cycle, as now.

Host Data Register
------------------

``response_load`` is the transfer term that also sets ``response_valid``, so
the identifier, the data and their valid bit load at the same edge, and the
gate is shut in every other cycle. No register knows of host data a cycle
ahead. The host answers reads in any order and at any time, and data for a
read from before a reset must be accepted and dropped (KCE Interface
Specification, section Host Interface), so an enable built from the reads in
flight would miss it. The enable therefore takes ``host_rsp_valid`` itself,
whose timing section 4.1 gives. Host data into an otherwise idle home (case d)
runs as in the following table.

=====  ========================================================================================
Cycle  Work in the home
=====  ========================================================================================
h      ``host_rsp_valid`` and ``host_rsp_ready`` high, so ``response_load`` high, identifier
       and data captured and ``response_valid`` set at the end
h + 1  ``response_valid`` opens the root gate through the host busy flag, ``host_rsp_ready``
       is low (loaded from ``!response_valid_next`` at the end of ``h``), so the gate is shut
       and the data holds
k      the slot arbitration consumes the data, ``response_valid_next`` low
k + 1  ``host_rsp_ready`` high, and the next transfer can load
=====  ========================================================================================

In reset ``host_rsp_ready`` is low, so the gate is shut. The register has no
reset, and it is read only with ``response_valid``, which has one.

Reset and Scan
--------------

The state of each gate in reset and in scan shift is given in the following
table.

=====================  ==================================================  ===========
Bank                   In reset                                            In shift
=====================  ==================================================  ===========
input queue entry      open at entry 0 (``admit`` low), loads zero         open
P1 data                shut, old value kept                                open
completion pointers    open (``!rst_n``), pointers to slots 0 and 1        open
host data register     shut (``host_rsp_ready`` low)                       open
=====================  ==================================================  ===========

Synthesis ties the test enable of each new gate low, and the scan stage joins
the test enable of every ICG cell to ``scan_en``, so the new gates need no RTL
for it and are transparent in shift. The scan shift simulation through all
124 chains checks this, and its bad-input case, one gate's test enable tied
low, shows that a gate left out fails.

Timing
======

Enable Paths
------------

The enable paths are given in the following table, in ps at SS from the mean
register arrival. The last column is what remains inside the partition of the
922 ps after the arrival at its pin.

=========================  ========================================  ==============  ======
Enable                     Start                                     Pin arrival     Inside
=========================  ========================================  ==============  ======
input queue entry gates    pipeline registers                        no port         922
P1 data gate               ``head_target`` of the top, OR of four    500, hold 60    422
completion pointer gates   valid bits and ``rst_n``                  80 (``rst_n``)  842
host data gate             ``host_rsp_valid``                        550, hold 0     372
=========================  ========================================  ==============  ======

A bank gate samples its enable at its own clock pin, which the clock reaches
before the bank's registers by the gate's delay and the buffers below it,
about 70 ps at SS by the kit's Liberty (``ICGx1`` into one leaf buffer). Its
enable setup is 45 to 55 ps at SS for slews of 20 to 80 ps. An enable must
therefore arrive about 120 ps before the data of a register of the same bank.

For ``host_rsp_valid`` this leaves about 250 ps for the wire from the north
pin and one AND gate, against about 340 ps on its present path into
``response_valid``. The gate must stand beside the host pins, where its 137
registers already are. The pin was the top's worst setup endpoint at its
first clock tree (run top-cts-1, -140.5 ps, before the clock spine), so the
home's timing must report this path on its own before the change lands.

The ``req_wake`` budget of 500 ps is the request control budget of 600 ps
less the grant and the 4:1 select, which ``req_wake`` does not pass, over the
same wire of up to 300 um from the lane strip. It leaves about 300 ps for the
wire from the pipeline's west pins and an OR of five terms. The budget is a
new row of the top's port budget table, with the hold floor of 60 ps of the
other request ports, since it leaves the same registers. It must be
confirmed on the top's placed timing to ``u_pipe3`` before it is fixed. Each
``head_target`` register gets one more load, a four-input OR for each
pipeline, at the start of the T1 to P1 path, whose margin is 37 ps (KCE
Design Specification, section Cross-Boundary Paths).

An enable taken from ``req_valid`` itself would leave about 200 ps after the
gate's lead and setup, on the lane path that is the engine's first timing
risk, so P1 data takes ``req_wake`` instead. The entry gates no longer read
any pipeline pin. Their enable is built from registers that already set the
bypass select, which must settle before ``req_valid`` arrives at 600 ps. The
completion gates start from registers and ``rst_n`` and have the most room.

Hold Between Branches
---------------------

The clock branches that change are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 30 28

   * - Bank
     - Before
     - After
     - Launches into it
     - It launches into
   * - P1 data
     - free-running
     - bank gate
     - free-running P0 registers (``admit``, ``prefer_clear``, P1 control,
       fill and clear queues), request pins, input queue entries and the
       root-gated replay buffer
     - root-gated P2 registers and replay buffer
   * - completion pointers
     - free-running
     - bank gate for each port
     - ``cpl_retire`` pins and the pointers themselves
     - free-running valid bits (through ``retired``), ``cpl_valid``,
       ``cpl_status`` and ``cpl_haddr``
   * - input queue entries, host data register
     - bank gate
     - the same gate
     - unchanged
     - unchanged

Two new boundaries appear between the free-running branch and a gated one,
at P1 data and at the completion pointers. The tree builder balances each new
gate's leaf to the same target as the existing bank gates, and hold is
repaired at the tree stage, as for every gate now. Two paths need watching,
because they are already the worst of their kind in flat timing (run
flat-top-3). The worst hold at FF (-5.4 ps) runs from the top's dispatch slot
register into ``u_pipe2/u_input.entry_access[294]``, a gated bank fed
straight from the request pins, and P1 data will be fed the same way through
the bypass select. The worst setup at SS (-79.5 ps) runs from
``u_pipe0`` ``next[3]`` through the top into ``u_pipe3``
``g_select[0].next_copy[6]``, a pointer copy that moves behind its port's
gate. Its capture clock must arrive no earlier than the free-running leaf
delivers it now, because every picosecond earlier is taken from that path.

Verification
============

New Cases
---------

The bench already has the twelve runs that sign-off allows, so the four
cases are a phase of run ``test=latency``, after its earlier content. Each
can also be run alone (``+test=idle_burst``, ``idle_clear``, ``idle_fill``,
``idle_host``, or ``idle`` for all four). Each case starts at least 20
cycles after the engine has become idle, with no request, response, command
or host read outstanding. Every gate of this change is shut by then. The
queue and P1 gates close as soon as nothing is queued, issued or waiting at a
lane head, the completion gates at the last retire, the host data gate once
its data is consumed, and the root gates when P1 to P5 and the replay buffer
are empty. The cases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - Case
     - Stimulus
     - Asserted
     - Terms exercised
   * - burst after idle
     - Four hit requests in one cycle on the four lanes, one to each
       pipeline, then 16 back-to-back hits on one lane to one pipeline.
     - Every response matches the reference model, the four first responses
       leave exactly 8 cycles after acceptance, and the burst returns one
       response a cycle in order.
     - ``req_wake``, ``|valid``, entry gates shut on bypass
   * - broadcast and clear to an idle pipeline
     - Keys K and L in one set of pipeline p, L in another bucket, and a
       key of K's bucket cached in each other pipeline. The last access
       before the gap is to L. K's entry is rewritten and K invalidated, and
       a key of another set and bucket of p is requested at offset d from the
       command, d from 0 to 12, one offset a round.
     - K returns the rewritten entry with exactly one more host read, the
       other pipelines' keys of K's bucket are refetched (answered later than
       a hit), L still hits in 8 cycles, and every swept request is answered
       from its own entry.
     - ``clear_valid`` (P1 data must take K, not the held L), ``tag_issue``
       and ``p2_tag_op`` of the entry gate
   * - fill into an idle pipeline
     - A miss of key M on pipeline p with its host read held, the last access
       before the gap to key N of M's set, the host data released in cycle h,
       and a hit of another set and bucket of p at ``h + k``, k from -2 to
       10, one k a round. After a further gap M is requested again.
     - The miss is answered with the host entry after the release, M and N
       then hit in 8 cycles with their own entries, and each swept request is
       answered from its own entry at most 3 cycles later than a hit (the
       fill's P0 cycle, the blank cycle and one replay).
     - ``fill_valid`` (P1 data must take M, not the held N), ``tag_issue``,
       ``p2_tag_op`` and ``replay_valid`` of both enables
   * - host data into an idle home
     - One miss answered after 100 cycles, then three misses whose host data
       the model releases in consecutive cycles, all with no other traffic.
     - Each miss returns its own entry, the second and third transfers wait
       for ``host_rsp_ready``, and ``HOST_READS`` counts every read.
     - ``response_load`` and its ``host_rsp_ready`` term

A missing term in these cases makes a bank hold the previous operation. The
reference model then sees a wrong entry, or a hit answered as late as a
refetch. The phase adds 4,464 cycles to ``test=latency`` (12,352 in all),
and the twelve runs took 1.98 s together in an optimised build and 18.7 s
unoptimised, against the 40 s that sign-off allows them.

Each case was seen to fail on a copy of the frozen RTL broken by hand. P1
data that does not load on a clear issue fails the clear case (a key of
the same set answered after 27 cycles), P1 data held on a fill issue after
16 idle cycles fails the fill case, host data loaded on ``host_rsp_valid``
alone or in every cycle fails the host case, and an entry that does not load
into an empty queue fails the clear case at offset 6. A burst whose first
request takes stale P1 data fails earlier, in warm-up traffic, so the burst
case's own assertions were not seen to fail alone.

No check at the ports can fail when ``p1_load``, ``pointer_load`` or the
wake term of ``entry_load`` is held at 1, because that gives the frozen RTL,
which passes every run. Only the sign-off's proof can retire such mutants,
and a survivor of that kind is listed in the pending list with this reason.
``response_load`` held at 1 is caught by the host case.

Existing Runs
-------------

The existing runs and checks cover the rest, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run or check
     - Covers
   * - ``test=workload``
     - the full-rate path with the P1 and completion gates open in every
       cycle, at least 3.96 responses a cycle, and the activity of both power
       figures
   * - ``test=stress``, ``test=random``
     - queued requests (``head_valid`` in both enables) and the replay
       admission closed (``!admit``) while the replay buffer fills
   * - ``test=latency``
     - hit latency 8, the invalidate sweep from -6 to 9 with an idle gap
       before every other command, broadcasts to idle replicas, and a miss to
       an idle pipeline answered after 150 cycles
   * - ``test=invalidate``
     - tag clears and broadcasts under load, with accesses at random offsets
       after the command
   * - ``test=order``
     - slots retired two a cycle, with misses and hits mixed on one pipeline
       and port
   * - ``test=reset``
     - pointers reset with a response port stalled, a request in the first
       open cycle, host data of a read from before a reset accepted and
       dropped, and a random start state
   * - ``test=protocol``, ``test=wrap``
     - a request at every offset from -4 to 12 around a fill of its bucket
       (``tag_issue``, ``p2_tag_op`` and ``replay_valid`` in a busy
       pipeline), and a tag clear at the version wrap into an owning pipeline
       that has been idle since the previous commands
   * - scan shift simulation
     - every new gate transparent in shift, through all 124 chains
   * - four-state simulation after reset
     - no control output unknown with P1 data no longer loaded in reset
   * - idle power check
     - the figure of section 7
   * - sign-off bench on the netlists, equivalence, coverage, mutants
     - the gates as synthesized. A mutant that holds a new enable high
       changes no output, so the sign-off's proof replaces it, and only the
       idle power check sees such a fault.

Not Changed
===========

Delay Buffers
-------------

The free-running trees carry 1.92 mW of delay buffers, 43 ``delaybuf`` cells
in each pipeline, 48 in the home and 91 ``clock_delay`` cells in the top. That
is as much as the two always-open banks together. In the partitions the tree
builder adds them to pad the free-running branch to the latency that it
estimates for its slowest gated leaf tree, which in the home ran about 75 ps
above the delivered latency (trial home-clock-1). In the top they are the
trim chains of the scripted spine. Neither comes from the RTL, and removing
them moves the clock of every free-running register, so they are left to a
flow change with its own runs. The flow would have to do one of the following.

* Balance to the mean register arrival after the tree is built, removing
  every delay buffer whose registers stay within the tolerance without it, as
  the home's flow does since trial home-v2 (15 ps at SS and FF). The pipeline
  has no such step yet.
* Pad the free-running branch once, above its fan-out, so that one short
  chain carries the extra latency instead of tens of leaf-level buffers.

Either way the port-register bound of 47.6 ps and hold between the gated and
free-running branches must be checked again. The home of checks-4 (home-3)
was built without the step of home-v2, so the next home build may already
take part of its 0.347 mW. None of this is counted in section 7.

Other Registers
---------------

The remaining free-running registers are valid bits, pointers, credits,
handshake and receive registers, resets and the sweep row, which the KCE
Design Specification, section Clock Gating and Scan, allows to clock while
idle. Beyond those, the top's statistics counters and register port inputs
(277 registers, 0.372 mW) and ``table_base`` (59, 0.079 mW) still clock. The
target is met without them, and an enable there would sit on the register
port (475 ps) and on every counted event, so they stay as a reserve of about
0.3 mW. The sentence of that section that says that an idle engine clocks
only valid bits, pointers and the gates must name them.

The root gates and their enables, the macros on the free-running branch, the
replica write port, the P0 arbitration and the KCE Interface Specification are
unchanged, since ``req_wake`` stays inside the engine. The change alters no
state or transition of the version and replay protocol, so the protocol
models stay as they are.

Expected Idle Power
===================

The idle power after the change is given in the following table, in mW, from
the figures of run idle-breakdown-1.

==========================  ========  ======  ========
Level                       Now       Saved   After
==========================  ========  ======  ========
``u_pipe0``, ``u_pipe2``    1.981     0.816   1.165
``u_pipe1``, ``u_pipe3``    1.970     0.805   1.165
``u_home``                  1.081     0.369   0.712
top                         2.086     0.000   2.086
engine                      11.069    3.611   7.458
==========================  ========  ======  ========

Against the present load of 56.39 mW this is 13.2%. The load falls as well.
In the load window of checks-4 the open entry gate of every pipeline and the
host data gate passed every edge, and with the change they close whenever
requests pass the bypass and no host data arrives, which is the whole window
of the warm-cache workload. The load therefore falls by at least their idle
power, 1.92 mW, to at most 54.47 mW, which gives 13.7%. A larger fall raises
the share, and 7.458 mW stays under 15% while the load stays above 49.72 mW.
The P1 and completion gates are open in nearly every cycle of the load
window, so they leave the load as it is. The two open banks and ``p1_access``
alone would give 8.35 mW, 15.3% of 54.47 mW, so the completion pointers are
needed once the fall of the load is counted.

The following remains uncertain.

* The savings are the present power of the cells concerned. The changed
  RTL is synthesized and simulated but the levels are not rebuilt, and the
  idle power check must be run on the rebuilt levels.
* The clock buffers above the moved banks are not counted. In run
  idle-breakdown-1 the buffers behind an open entry gate took 0.19 mW for 150
  registers, so stopping the leaves of the 317 registers that a pipeline moves
  could save up to about 0.4 mW a pipeline more, as far as those leaves do not
  also feed registers that stay free-running.
* The trees are rebuilt, so their delay, leaf and hold buffers change, and
  the 1.92 mW of delay buffers can go either way.
* How much more than 1.92 mW the load falls, from the data power of the entry
  banks at full rate, is not known.
* Every figure is at TT with placement parasitics and the checks-4 activity.
  The gate lead and setup and the ``req_wake`` budget of section 4 are
  estimates until the rebuilt levels are timed.

Measured Idle Power
===================

On the rebuilt levels of chain 7 (pipe-7, home-7 and top-7) the idle power
check of checks-7 reads 5.919 of 52.822 mW, 11.21% of full load, against
the 7.458 mW and 13.7% expected above. Each pipeline's idle power is
0.783 mW (1.165 mW expected) and the home's 0.701 mW (0.712 mW expected);
the top's own 2.086 mW is as expected. The pipelines fell further than the
estimate, which matches the uncounted clock buffers above the moved banks
named in the list above; this was not broken down by cell group. The load
fell from 57.109 mW (checks-5) to 52.822 mW. The same conditions hold: TT,
placement parasitics and the bench's own workload activity.
