..
   ------------------------------------------------------------------
   groute-home-1.rst
   Global route of the home partition, stopped on overflow
   ------------------------------------------------------------------

======================================
Run groute-home-1: Home Global Route
======================================

The home was taken from its clock tree checkpoint (9,312 cells, 72.2% of
the rows, 793 HB hold cells) into global route with layer adjustments of
0.40, 0.30, 0.20, 0.15 and 0.15 on M2 to M6. The router did not converge.
After 50 extra iterations, and after dropping the clock nets' non-default
rules, it ended with::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk
    [WARNING GRT-0115] Global routing finished with congestion.

An earlier run, with adjustments of 0.50 to 0.20 and 2,543 plain hold
buffers (76.4%), was stopped after 48 extra iterations in the same state.
Neither run reached detailed routing, so the home has no final database,
GDS or abstract from this flow.

1 Diagnosis
===========

The congestion report holds 6,739 overflowing gcells, 6,262 of them
vertical. The following table gives them by height in the partition (the
partition is 44 um wide and 257 um tall).

===========  ==========
Height um    Gcells
===========  ==========
0 to 60      10
60 to 80     535
80 to 100    1,459
100 to 120   1,983
120 to 140   1,460
140 to 160   1,055
160 to 257   237
===========  ==========

The nets named most often in the overflowing gcells are repair and hold
buffer nets (31,133 mentions), the context read data of the four backing
ways (15,977), logic nets (10,741), the fetch keys from the pipelines
(5,531) and the master version read data (2,050). The middle of the
partition holds the fetch queues, which take the fetch keys at the west
edge, and the way select of the backing context read data. Beside the SRAM
columns the logic has a strip of about 4 um, and over the macros only M5
runs vertically, since the SRAMs block M1 to M4. The outline was sized for
52% of the rows, so the partition has no routing channel beyond the macro
halos.

2 Trial and change
==================

Layer adjustments cannot recover this. A trial outline 8.64 um wider, with
the channel between the SRAM columns widened by that much and rows left in
it (start utilization 25%), routed in three extra iterations with no
overflow::

    Total          1037323        325579           31.39%   0 /  0 /  0

That start utilization is below the specification's 52%, so the committed
change widens the channel by 8.64 um and removes the rows in it, a channel
for wires only. The outline sizing then gives 51.894 x 257.040 um at 53.0%
of the rows (the narrowest width at or under 52% adds a whole column of row
pieces and gives 49.1%).

3 Result with the route channel
===============================

The home with the route channel met setup at placement (+1.1 ps, with the
newer reset budget) and reached global route with 9,366 cells (628 HB hold
cells, 75.1% of the rows). Global route again did not converge: after 50
extra iterations and the clock nets' non-default rules dropped, a second
round was still running at the time of this record, so no overflow count
was taken. The channel relieves the SRAM pins, while the logic that was in
the trial's channel rows now packs into the two strips, so the rows beside
the columns, not the columns, are now the limit. Detailed routing was not
started, and the home has no final database, GDS or abstract from this
flow.

4 Open
======

The next step is to let logic sit beside the east column's pins (rows in
part of the channel, paid for by a smaller west strip), or to register the
context read data beside each way so fewer wires cross the middle. Either
keeps the 51.894 um outline. The outline change itself must be taken over
by the top's floorplan.
