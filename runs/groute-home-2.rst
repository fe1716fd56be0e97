..
   ------------------------------------------------------------------
   groute-home-2.rst
   Home global route with logic rows in the channel
   ------------------------------------------------------------------

=============================================
Run groute-home-2: Home Rows in the Channel
=============================================

The home met timing after its clock tree (+7.3 ps, run cts-8) but global
route did not converge on the 51.894 um outline, whose route channel
between the SRAM columns held no rows. This run moves part of the rows
into the channel and routes globally without overflow.

1 Diagnosis
===========

The router never wrote a congestion report in the stopped runs, so the
clock tree checkpoint of cts-8 was routed again with two congestion
iterations to get one. It held 5,700 overflowing gcells (8,695 horizontal
and 12,141 vertical overflow). The following table gives the overflow by
place, in columns 10 um wide.

============  =========  =========  =========  =========  =========
Height um     x 0 to 10  10 to 20   20 to 30   30 to 40   40 to 50
============  =========  =========  =========  =========  =========
160 to 180    431        1,482      84         0          0
140 to 160    808        3,572      467        39         0
120 to 140    249        3,537      2,331      704        233
100 to 120    0          8          5,249      638        243
80 to 100     0          3          598        44         5
============  =========  =========  =========  =========  =========

All logic stood in the strip west of the tag macros and the block of rows
at the top, above 128 um (cell area per 100 um2 bin up to 83 um2). The
nets named most often in the overflowing gcells were the backing context
read data of all four ways (31,243 mentions), the fetch keys (9,185),
repair buffers (30,964) and the table base and command registers from the
south pins. Every read data bit climbed from its pins at 3 to 171 um to
the way select at the top, over macros where only M5 and M6 are free.

2 Fix
=====

The channel between the columns keeps its rows beside the middle east
context macro (87.2 to 171.2 um), and the strip west of the tag macros
gives up its rows in exchange. Rows fall from 2,009 to 1,974 um2, so the
start utilization is 53.8% (the floorplan check allows 52 +- 2%, and
passes). The logic that selects the backing read data then sits at the
east column's pins. The placement after the clock tree is shown below
(logic in red, north at the top), with rows at the top and in the channel.

.. image:: groute-home-2.png

3 Results
=========

The figures before and after are given in the following table (setup at
SS, hold the worst of SS and FF).

================================  ============  =============
Figure                            cts-8         this run
================================  ============  =============
Start utilization                 53.0%         53.8%
Placement WNS                     +84.2 ps      -59.0 ps
Tree stage WNS / hold             +7.3 / +1.6   -4.5 / +3.0
Hold buffers after the tree       630 (HB)      686 (HB)
Overflowing gcells, 2 iterations  5,700         246
First global route                no end        0 overflow
Global route usage                n/a           36.3%
After repair and re-route         n/a           112 gcells
Stage WNS / hold                  n/a           -43.7 / -50.5
================================  ============  =============

The first route left 246 gcells after two iterations, in a band from 100
to 130 um across the whole width above the version macro, and cleared them
in its second round after dropping the clock nets' non-default rules
(10 min 45 s on one thread)::

    Total          1014676        368429           36.31%             0 /  0 /  0

Setup repair on its parasitics reached +1.4 ps, but legalisation moved
cells up to 28.3 um, and the incremental route overflowed again. The stage
failed its gate::

    global route left 112 overflowing edges

Of the 112 gcells, 109 are vertical, 83 of them at the foot of the channel
rows (80 to 100 um, x 20 to 40 um) and the rest over and beside the
version macro. The stage's slack is -43.7 ps at SS, from the high tag
macro's read data to the ``fill_context`` registers, which now sit in the
channel, and -50.5 ps of hold at FF on scan shift into ``u_host.base``.
Global route repairs no hold, so that miss is left from the re-placement.

4 Rerun with M5 kept free
=========================

Over the SRAM columns M5 is the only vertical layer, and no cell pin there
needs its tracks, so the home's M5 adjustment dropped from 0.15 to 0.05.
The first route then converged in 20 extra iterations, without the second
round, and the incremental routes after repair stayed clean. The figures
are given in the following table.

================================  ===============  =============
Figure                            0.15 on M5       0.05 on M5
================================  ===============  =============
First global route                0 overflow       0 overflow
After repair and re-route         112 gcells       0
Global route usage                36.3%            36.2%
Stage WNS / TNS (ps)              -43.7 / -1153.1  -11.8 / -58.4
Stage hold (ps)                   -50.5            -51.0
Stage runtime                     about 22 min     657 s
================================  ===============  =============

The worst setup path is the version macro's read data back into its own
write data (-11.8 ps at SS). Hold is missed at FF on the version macro's
inputs (-51.0 ps, 1,235 ps in total), by about the SRAM's 50 ps hold time,
and it was met after the tree (+3.0 ps). Global route repairs no hold, and
its setup repair may remove buffers, so the likely cause is hold buffers
taken out or moved there. That is not yet checked. Detailed route was
started from this checkpoint on two threads and had not ended when this
record was written.

5 Detailed route
================

Detailed route from this checkpoint stopped after 3 min 22 s with 32
DRT-0255 messages at pins of the east context macros g_context[0] and
g_context[2], as the pipeline stopped on its replica pins::

    [ERROR DRT-0255] Maze Route cannot find path of net context_wdata\[44\]
      in worker of routeBox ( 31920 223440 ) ( 35910 227430 ).

The home's macros stand on the 0.27 um row grid, so their M4 pins lie off
the tracks wherever a macro's bottom is not a multiple of the 0.048 um M4
pitch. The pipeline's fix, bottoms on a 2.16 um grid, does not fit the east
column as it stands (three 84 um macros in 254.88 um leave 1.8 um), so the
column must be re-stacked before the next route. The home has no final
database, GDS or abstract from this run.
