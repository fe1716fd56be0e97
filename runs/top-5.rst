..
   ------------------------------------------------------------------
   top-5.rst
   Top rebuilt on the views of pipe-5 and home-5
   ------------------------------------------------------------------

=====================================================
Run top-5: Top on the Views of pipe-5 and home-5
=====================================================

The top was rebuilt at eight threads on the views of pipe-5 and home-5,
each corner written in a session of its own (flow c424457). Three changes
against top-3 went in. Registers more than 25 um from their leaf get a
leaf of their own, driven from their old leaf's input net (45 leaves).
Global route repairs hold a second time with the port inputs' minimum delay
lowered by 30 ps, the shift to extracted hold seen in top-3. An ECO stage
after detailed route makes Vt swaps at SS, TT and FF on the extracted
wires (201 swaps). Its hold and slew buffers are left out (run
eco-route-1).

=============  ======  =============================================
Stage          Time    Result
=============  ======  =============================================
floorplan      101 s
scan           103 s
place          95 s
cts            209 s   port registers within 21.2 ps of the mean at SS
groute         907 s   no overflow; 69 and then 37 hold buffers
route          2115 s  0 markers, 0 antenna violations
eco            297 s   201 Vt swaps, no buffers
finish         82 s
flat           284 s   flat timing, run flat-top-5
=============  ======  =============================================

A first trial of the 30 ps port margin as a plain 35 ps hold margin on
every endpoint found 6,347 endpoints to repair and had not ended after
18 minutes. It was stopped.

The top's own figures, in ps, against top-3 are given in the following
table (ECO stage before and after its swaps, then sign-off so-top-5).

===========================  ===================  ==================  ============
Item                         top-3                top-5 routed        top-5 final
===========================  ===================  ==================  ============
setup at SS                  -38.3                -34.2               -27.1
hold at SS, TT, FF           -23.8, -18.0, -13.3  -12.4, -9.9, -8.5   -12.4, -9.9, -8.5
clock pin slew at TT         75.4                 not timed           64.2 (6 pins)
slew pins over 320 ps        1                    4                   4
===========================  ===================  ==================  ============

The setup miss is the completion valid of each pipeline into all four
dispatch units, with no LVT cell left after the swaps. The hold misses are
now scan inputs of the dispatch registers of ``g_pipe[3]`` rather than
lane inputs, which the port-input repair mended. The far-register leaves
took the worst clock pin from 75.4 to 64.2 ps at TT, still 6 pins over the
60 ps limit, on order queue registers of ``g_port[0]``.
