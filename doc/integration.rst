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
are given in the KCE Design Specification.

Clock and Reset
===============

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
``clk``. The block's clock tree starts at the ``clk`` pin, and its insertion
delay is carried in the block's Liberty model, so the chip can balance its own
tree against it.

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
The behaviour of the ports around a reset is given in the KCE Interface
Specification, section 3 (Reset).

Port Timing Budgets
===================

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

The same figures apply to inputs and outputs. The host figure assumes a far
neighbour. The scan ports (``scan_en``, ``scan_in``, ``scan_out``) are timed
only in scan shift, with 2 ns of external delay on each side of the 10 ns
period.

Pin Sides
=========

The pins are placed as given in the following table. The die is tall, held
at 2:1, about 226 x 452 um.

===================================  ======  ====================================================
Interface                            Side    Placement
===================================  ======  ====================================================
request and response lanes           west    middle half of the edge, interleaved by bit
``clk``, ``rst_n``                   west    centre of the edge
host interface                       north   on the home partition's north edge, at the die edge
invalidate commands, registers       south   east end, beside the command and register logic
scan                                 south   west part, under the pipeline column
===================================  ======  ====================================================

The lanes face the packet engines, so their neighbours should sit on the west
side. The host pins lie at the east end of the north edge, each exactly over
the home partition's own pin, which is registered there.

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
  generation.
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
half takes effect with the write of the high half, and a change with requests
in flight may be used by reads on either side of it.

Scan
====

Full scan uses multiplexed scan flops in balanced chains of at most 250 flops.
Each bit of ``scan_in`` feeds one chain, which ends at the same bit of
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

``scan_in`` and ``scan_out`` are 124 bits wide. The chain counts follow the
flop counts of the first synthesis, and the test controller should still be
connected to the width of the delivered netlist. ``scan_out`` is not
specified in functional mode.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are on M9 and
M8 at the top level, where the block carries its own grid and joins each
partition's M6 grid. Signals are routed on M2 to M7 inside the block, and on
M2 to M6 inside each partition. The block's static IR-drop budget is 2% per
rail, measured from its supply pins, and shared as 0.5% inside each partition and 1.5% at
the top. The chip's own drop to those pins comes on top. Each SRAM macro is
taken at 1.5 mW in that analysis.

Hand-off Views
==============

The Makefile builds the hand-off views of each level (``kce_top``,
``kce_pipe`` and ``kce_home``). They are given in the following table.

=============  ==============================================================
View           Contents
=============  ==============================================================
GDS            layout of the level, macros and standard cells merged
LEF            abstract with pins, blockages and supply pins
Liberty        timing model of the level's ports
netlist        Verilog netlist after routing
SPEF           extracted parasitics of the routed level
SDC            constraints of each mode, ``func`` and ``shift``
=============  ==============================================================

The top also hands over the pin assignment and the port budgets that it
writes for each partition.

Sign-off Status
===============

Closure is in progress. No level is signed off, and these notes hold budgets
that the design is built to, not measured results. Neither partition has been
routed in detail, and the top's clock tree run (run top-cts-1) still misses
setup by 140.5 ps at the slow corner, every miss on the home's
``host_rsp_valid`` pin. The testbench passes all ten of its runs on the RTL. Every timing figure so far rests on SRAM models that
have a typical corner only, so it is an estimate. The run records of the
project give the current state of each level, and the KCE Design
Specification, section 12 (Targets), lists the figures measured so far.
