..
   ------------------------------------------------------------------
   top-trial-2.rst
   Top placement density, tree buffer spacing and the stalled route
   ------------------------------------------------------------------

==========================================
Run top-trial-2: Top Density and Tree Trial
==========================================

The first top route (top-route-1) was stopped after 9 passes at 703
violations. This trial took the top from placement to detailed route on
the views of finish-pipe-1 and finish-home-1, with the changes of commit
66297b5, to find out why.

1 Diagnosis
===========

A count of cell area in 5 um bins of top-groute-3's database showed bins
at 80 to 92% (the densest at x 35 to 40 um, y 170 to 175 um, 220 cells)
although the top is 9.5% full: placement at density 0.60 had packed the
logic, and the tree stage's 1,903 hold endpoints put their buffers beside
it. The worst setup path at that global route had a leaf clock buffer
155.6 ps behind its driver, a BUFx12 with 58 fF on its output, on a long
wire::

     8   58.2   56.6   57.8  662.2 ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     5    6.6   27.8  155.6  817.9 ^ clkbuf_leaf_17_clk_regs/Y (BUFx12_ASAP7_75t_L)

2 Changes
=========

Global placement runs at density 0.35 with 2 sites of padding on each
side, and the tree builder puts a buffer at least every 50 um of wire.

3 Results
=========

The figures are given in the following table (setup at SS, hold at SS and
FF).

==================  ======================  ======================
Figure              top-route-1             top-trial-2
==================  ======================  ======================
Densest 5 um bin    92%                     55%
Tree stage setup    -8.8 ps                 -18.4 ps
Tree stage hold     -135.6 / -139.0 ps      +4.9 / -31.3 ps
Global route setup  -128.5 ps               -30.4 ps
Global route hold   -81.2 / -103.7 ps       +5.5 / -27.2 ps
Overflow            0                       0
Cells               32,545                  30,759
==================  ======================  ======================

Detailed route on six threads read 12,697, 4,101, 3,720, 679, 478, 382,
316, 292, 282, 129, 114 and 119 violations after its passes (the first
four took 71 minutes, later ones 6 minutes each), against 16,418 to 703
in nine passes before. It was stopped there, since it had stalled and the
final top was due on the new pipeline views. Of the 119 markers after the
thirteenth pass, 92 were M3 shorts and spacing errors against VDD or VSS,
spread over the whole top: the top's grid joins its M2 rails straight to
the M9 straps, so each strap crossing carries a via stack with an M3
landing pad every 0.54 um. The grid needs intermediate straps, so that
fewer stacks stand in the M3 tracks; that needs a new floorplan stage and
was left for the next pass.
