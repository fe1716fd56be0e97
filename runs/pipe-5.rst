..
   ------------------------------------------------------------------
   pipe-5.rst
   Pipeline rebuilt with the 2.7 um M6 grid
   ------------------------------------------------------------------

==============================================
Run pipe-5: Pipeline with the 2.7 um M6 Grid
==============================================

The pipeline was rebuilt in the chain of signoff-5 at seven threads, side
by side with the home (flow 424c966, ECO b50390f). It takes the grid of
trial pipe-v2: M6 straps at 2.7 um, 37 supply pins of each net, and SRAM
straps at 0.54 um (run pipe-ir-1). Its netlist, floorplan and tree are
those of pipe-4.

=============  ======  =============================================
Stage          Time    Result
=============  ======  =============================================
cts            114 s
groute         435 s   no overflow
route          3577 s  0 markers, 0 antenna violations
eco            85 s    181 Vt swaps, no buffers (run eco-route-1)
finish         55 s
abstract       83 s    LEF and SS, TT, FF views, a session each
=============  ======  =============================================

The ECO stage's own figures, in ps, are given in the following table.

=============  =======  =======  =======  =======  =======  =======
ECO            setup    hold     setup    hold     setup    hold
               SS       SS       TT       TT       FF       FF
=============  =======  =======  =======  =======  =======  =======
before         -11.1    -6.8     50.1     -7.3     71.3     -6.0
after          3.2      -1.2     52.2     -3.4     71.3     -6.6
=============  =======  =======  =======  =======  =======  =======

The hold misses are port inputs (``cpl_retire``) into the completion valid
bits, whose paths hold no SLVT cell to swap. Hold buffers mended them to
-0.4 ps in the ECO trial, but their incremental route did not converge
(run eco-route-1), so they are not in this database.

Sign-off (so-pipe-5, then signoff-5) read the drop at 0.34% on VDD and
0.42% on VSS, against 0.82% and 0.70% in pipe-4, with routing and the deck
met. Setup is met (+4.0 ps), and hold misses by 1.8, 3.2 and 4.8 ps at SS,
TT and FF on 3 to 4 ``cpl_retire`` endpoints. The same figures came from
trial pipe-v2 at four threads.
