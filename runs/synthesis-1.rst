..
   ------------------------------------------------------------------
   synthesis-1.rst
   First synthesis of every level and the replay depth
   ------------------------------------------------------------------

=================================
Run synthesis-1: First Synthesis
=================================

The three levels were synthesized at full size with the project's Yosys
script at the slow corner (ASAP7 SS, LVT first with SLVT allowed), with the
35 SRAM macros as black boxes. The pipeline was also synthesized at three
settings of ``REPLAY_DEPTH`` to choose the parameter. Counts are standard
cells after technology mapping, before scan, buffering and repair.

The counts per level are given in the following table.

==========  ===========  ======  ======  ===========  ============  ======
Level       Plan cells   Cells   Flops   Clock gates  Macros        SLVT
==========  ===========  ======  ======  ===========  ============  ======
kce_pipe    21,000       19,719  5,651   57           7             6.5%
kce_home    19,000       7,550   1,798   51           7             11.4%
kce_top     12,000       23,955  4,628   n/a          0             10.1%
==========  ===========  ======  ======  ===========  ============  ======

The top figure is the cell count after its first placement, with the port
buffers; the partitions' figures are from synthesis. Across the engine this
gives 4 x 19,719 + 7,550 + 23,955 = 110,381 cells and 35 macros, against the
planned 115,000.

The pipeline at each replay depth is given in the following table.

============  ======  ======
REPLAY_DEPTH  Cells   Flops
============  ======  ======
4             17,389  4,976
8             19,719  5,651
12            24,206  7,014
============  ======  ======

``REPLAY_DEPTH`` stays at 8, the setting nearest the planned 21,000 cells.
Depth 4 cannot admit one request a cycle, because admission needs more free
entries than the five stages P1 to P5 can hold. Depth 12 needs 29 scan chains
where 24 are planned.

The home is far below its planned 19,000 cells. Its storage is almost all in
the seven macros, and its logic is the fetch queues (768 flops), the eight
miss entries and the slot control. It was neither padded nor cut. The top is
above its plan, since its order queues (1,750 flops), ingress skid buffers
(1,390 flops) and egress stages hold most of the engine's in-flight state.

Scan chain counts follow from these flop counts at 250 flops a chain at most:
24 in each pipeline (235 or 236 flops), 8 in the home and 20 at the top, 124
in all.
