..
   ------------------------------------------------------------------
   integration.rst
   Integration notes for the chip team
   ------------------------------------------------------------------

=============================
KCE Integration Notes
=============================

.. sectnum::

Design
======

The key-cache engine (KCE) is a hard block for the RDMA NIC, built in ASAP7 for
a 1.05 GHz clock. The chip sees one level, ``kce_top``, with the four pipeline
partitions (``u_pipe0`` to ``u_pipe3``) and the home partition (``u_home``)
placed inside it. Its ports, fields, ordering rules and registers are given in
the KCE Interface Specification. Its internal design, floorplan and budgets
are given in the KCE Design Specification. The figures in these notes come
from run signoff-5 (``make signoff`` at 53bbe88) unless a figure names
another run.

Clock
=====

The block has one clock input, ``clk``, and no generated or asynchronous
clock. It sits at the centre of the west edge, beside ``rst_n``. The clock
modes are given in the following table.

===========  =========  ===========  ===========
Mode         Name       Period       ``scan_en``
===========  =========  ===========  ===========
functional   ``func``   0.952 ns     0
scan shift   ``shift``  10 ns        1
===========  =========  ===========  ===========

The block's constraints assume 30 ps of setup and 8 ps of hold uncertainty on
``clk``. The tree starts at the ``clk`` pin. Its insertion delay to the port
registers, as sign-off measured it on the routed block (run signoff-top-17b,
on top-17b), is given in the following table, so the chip can balance its own
tree against it. The same delay is carried in the block's Liberty views.
The worst port register lies 30.0 ps from the mean.

=========  ============================
Corner     Mean arrival, port registers
=========  ============================
SS         606.2 ps
TT         451.3 ps
FF         361.2 ps
=========  ============================

The port-register skew bound is 47.6 ps. Every port register of the block
arrives within that bound of the mean, so the chip may treat the block's port
registers as one clock point at the mean arrival.

Reset
=====

``rst_n`` is active low and may be driven asynchronously. It enters a
two-flop synchronizer, so it needs no timing relation to ``clk``. The reset
rules that the chip must keep are given in the following table.

======================================  ======================================
Rule                                    Value
======================================  ======================================
minimum reset length                    8 cycles of ``clk``
minimum spacing of resets               300 cycles, start to start
ports closed, at latest                 4 cycles after ``rst_n`` falls
ports open again, at latest             300 cycles after ``rst_n`` rises
======================================  ======================================

Cycles are counted from the first edge of ``clk`` that samples the new level
of ``rst_n``. The lane, command and register ports close after 3 cycles and
the host ports after 4, because the home registers its reset once more at
its own edge. The ports open again 261 cycles after ``rst_n`` rises, most of
it the sweep of the home's 256 rows.

``clk`` must run throughout the reset, because the reset is synchronous inside
the block. Bit 0 of the ``STATUS`` register rises when the ports are open.
During reset every valid and ready output is low. The behaviour of the ports
around a reset is given in the KCE Interface Specification, section 3
(Reset).

Ports
=====

Every port of ``kce_top`` is registered next to its pin, every ready output
comes from a register, and no path runs from an input to an output. The
external delays of the functional mode are given in the following table,
with the internal budget that remains inside the block (the period less the
setup uncertainty and the external delay).

===================  ==========================  ======  ========  ========
Interface            Ports                       Side    External  Internal
===================  ==========================  ======  ========  ========
request lanes        ``tx_req*``, ``rx_req*``    west    380 ps    542 ps
response lanes       ``tx_rsp*``, ``rx_rsp*``    west    380 ps    542 ps
invalidate commands  ``cmd_*``                   south   430 ps    492 ps
registers            ``reg_*``                   south   475 ps    447 ps
host interface       ``host_*``                  north   520 ps    402 ps
===================  ==========================  ======  ========  ========

The same figures apply to inputs and outputs, and the minimum external delay
is 0 ps on every port, so the block holds its own hold margin at each pin.
Each input is assumed to be driven by a ``BUFx4`` cell and each output to see
4 fF of wire and load, since the requirements give no driver or load. The
host figure assumes a far neighbour. The scan ports are timed only in scan
shift, with 2 ns of external delay on each side of the 10 ns period.

The pins are placed as given in the following table. The die is
225.792 x 452.160 um, held at 2:1.

===================================  ======  ====================================================
Interface                            Side    Placement
===================================  ======  ====================================================
request and response lanes           west    middle half of the edge, interleaved by bit
``clk``, ``rst_n``                   west    centre of the edge
host interface                       north   over the home partition, at the die edge
invalidate commands, registers       south   east end, beside the command and register logic
scan                                 south   west part, under the pipeline column
===================================  ======  ====================================================

The lanes face the packet engines, so their neighbours should sit on the west
side. Each host pin lies straight above the home partition's own pin, across
a 5.4 um strip that holds the host port buffers.

Host Interface Obligations
==========================

The host side of the block reads 32-byte table entries from host memory. The
chip must keep the following rules:

* Answer every read with exactly one transfer, whose ``host_rsp_id`` equals
  the read's ``host_req_id``. Reads may be answered in any order.
* Expect at most 8 reads at a time. ``host_req_addr`` is always a multiple
  of 32.
* Answer or drop every read within 9,000 cycles (8.5 us). Together with the
  reset spacing of 300 cycles, this keeps data from before a reset from
  matching a later read, because the identifier holds a 5-bit reset
  generation. Only a read issued before a reset may be dropped.
* Keep reads that are in flight across a reset of the block. Their data is
  accepted once ``host_rsp_ready`` is high again, and dropped.
* Send an invalidate command for a key after changing its table entry in host
  memory. The block never writes host memory.

Data with an identifier that matches no read in flight is accepted and
dropped. The identifier layout and the outcome of every case in which
requests meet on one key are given in the KCE Interface Specification,
sections 7 (Caching and Invalidates) and 8 (Host Interface).

Register Access
===============

The register port uses a request and acknowledge handshake with a 16-bit byte
address and 32-bit data. Its protocol, timing and register map are given in
the KCE Interface Specification, section 9 (Register Port). ``TABLE_BASE_LO``
and then ``TABLE_BASE_HI`` must be written before the first request. The low
half takes effect with the write of the high half. The base that reads use
around a later change is given in section 7 (Caching and Invalidates) of that
specification.

Scan
====

Full scan uses multiplexed scan flops in 124 balanced chains of at most 250
flops. Each bit of ``scan_in`` feeds one chain, which ends at the same bit of
``scan_out``. Every clock gate is transparent while ``scan_en`` is high, and
shift runs at up to 100 MHz. The chain slices are given in the following
table.

==================  ======  ======================
Level               Chains  ``scan_in`` bits
==================  ======  ======================
``u_pipe0``         24      23:0
``u_pipe1``         24      47:24
``u_pipe2``         24      71:48
``u_pipe3``         24      95:72
``u_home``          8       103:96
``kce_top`` own     20      123:104
==================  ======  ======================

The chip's test controller must hold ``scan_en`` low in functional mode. The
block's functional constraints hold it at 0 by case analysis, and no
functional path is timed through it, so a glitch on ``scan_en`` in functional
mode is not covered. ``scan_en`` reaches every scan flop and clock gate of
the block through buffer trees sized for the 10 ns shift period, so it must
settle a full shift cycle before the first shift edge and after the last.
The shift simulation of run checks-5 shifted a pattern through all 124
chains of the final netlists with every clock gate open. ``scan_out`` is not
specified in functional mode.

Supplies
========

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V. Its supply pins are
M9 straps of 0.544 um, in VDD and VSS pairs 1.0 um apart at a 10 um pitch,
running north to south over the whole die. The chip must feed every strap.
The block's static IR-drop figures assume an ideal supply on every M9 pin
shape of each net (69 of each), so the chip's own drop to those straps comes
on top of them.

Inside the block the top grid joins each partition's M6 supply pins through
M6-to-M9 stacks of five cut columns. Signals are routed on M2 to M7 at the
top and on M2 to M6 inside each partition, so M8 and M9 carry only the supply
over the partitions. The 2% static limit of each rail is shared between the
levels, and the drops measured by sign-off are given in the following table.

=================  =====  ==================  ==================
Level              Share  VDD                 VSS
=================  =====  ==================  ==================
``kce_pipe``       0.5%   0.34%               0.42%
``kce_home``       0.5%   0.33%               0.35%
``kce_top``        1.5%   1.03%               0.91%
summed             2.0%   1.37%               1.33%
=================  =====  ==================  ==================

The sum adds the top's drop to that of the worse partition, since a partition
is fed only through the top. Each SRAM macro is taken at 1.5 mW in that
analysis, because the kit's macro models carry no supply current.

Partitions
==========

The partitions are hardened blocks placed unrotated (``N``), so one pin
assignment serves all four pipelines. Their places in the die are given in
the following table, as the lower left corner of each outline.

=============  ==========  =====================  ================
Instance       Master      Lower left (um)        Outline (um)
=============  ==========  =====================  ================
``u_pipe0``    kce_pipe    67.392, 9.792          92.340 x 100.440
``u_pipe1``    kce_pipe    67.392, 120.384        92.340 x 100.440
``u_pipe2``    kce_pipe    67.392, 230.976        92.340 x 100.440
``u_pipe3``    kce_pipe    67.392, 341.568        92.340 x 100.440
``u_home``     kce_home    169.920, 189.504       52.866 x 257.040
=============  ==========  =====================  ================

The pipelines stand in one column with 10 um channels between them, east of
the 67 um lane strip. The home stands east of the pipeline column across a
10 um channel, with its north edge 5.4 um below the die's. The pin
assignment and the port budgets that the top gave each partition are part of
the hand-off (``*_pins.tcl`` and ``*.budget.sdc``). A budget's external delay
is the time the top takes outside the partition, counted from the mean
arrival at the partition's registers, and the top's clock tree meets each
partition's clock pin at its own mean register latency.

Hand-off Views
==============

``make handoff`` writes the views of each level from the final databases of
the build into ``build/handoff``, one folder a level. They are given in the
following table.

=============  ==============================================================
View           Contents
=============  ==============================================================
GDS            layout of the level, macros and standard cells merged
LEF            abstract with pins, blockages and supply pins
Liberty        timing model of the level's ports at SS, TT and FF, each
               written in a session of its own corner
netlist        Verilog netlist after routing
SPEF           extracted parasitics of the routed level, one file for every
               corner, since the kit has one set of extraction rules
SDC            constraints of each mode, ``func`` and ``shift``, and for the
               top also its port delays (``ports``)
budgets, pins  for each partition, its port budgets and pin assignment
=============  ==============================================================

The partitions' LEF and Liberty are the views that the top was built on and
signed off with. A manifest (``MANIFEST.tsv``) lists every file with its size,
SHA-256, the database it came from and the commit, and the hand-off fails if
a file differs from the one that a sign-off run read. The SRAM macros have a
typical view only, used at every corner, so every timing figure of the block
is an estimate at the slow and fast corners. The constraints source their
siblings by repository path (``constraints/...``).

Open Items
==========

Every level is signed off (SIGNOFF PASS). The open items of chain 17
(runs signoff-pipe-17 on pipe-17, signoff-home-17b on home-17,
signoff-top-17b on top-17b, flat-top-17b and checks-17) and their effect
on integration are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - Figure
     - Effect on integration
   * - Flat timing
     - setup -49.7 ps at SS, from the top's dispatch into a tag macro
       address of a pipeline, where the pipeline's input buffer takes the
       slow slew of the top's wire; flat hold meets
     - Internal. The partition views meet the budgets that the top times
       against, but the flat path does not.
   * - Idle power
     - 15.24% of full load at SS, 0.63 V, 100 C against 15% (run checks-17)
     - The block's idle standard-cell power at the target corner exceeds
       the requirement until the pipelines' idle clock and leakage come
       down.

The top's IR drop is 0.91% (signoff-top-17b), and the drop summed over
the levels is 1.17% on VDD and 1.25% on VSS against 2% (checks-17).

Every timing figure rests on the typical-only SRAM models.
