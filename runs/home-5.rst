..
   ------------------------------------------------------------------
   home-5.rst
   Home rebuilt with far-register leaves
   ------------------------------------------------------------------

=============================================
Run home-5: Home with Far-Register Leaves
=============================================

The home was rebuilt in the chain of signoff-5 at seven threads, side by
side with the pipeline (flow 424c966, ECO b50390f). Its tree stage takes
the change of trial home-v2: registers more than 25 um from their leaf get
a leaf of their own, and gated groups are balanced to their mean within
15 ps rather than padded to the slowest (run home-clock-1).

=============  ======  =============================================
Stage          Time    Result
=============  ======  =============================================
cts            104 s
groute         571 s   no overflow
route          4732 s  0 markers, 0 antenna violations
eco            about   172 Vt swaps, no buffers (run eco-route-1)
               90 s
finish         34 s    final database and GDS
abstract       42 s    LEF and SS, TT, FF views, a session each
=============  ======  =============================================

The ECO moved setup at SS from -78.6 to +4.2 ps and left hold at -1.7 ps
at FF. The 13 slew misses on the ``table_base`` wires to the south end of
the route channel were mended by 10 slew buffers in the ECO trial, which
are not in this database for the reason given in run eco-route-1.

Sign-off (so-home-5, then signoff-5) read, against home-3, the figures in
the following table.

=============================  =====================  =====================
Item                           home-3                 home-5
=============================  =====================  =====================
hold, worst                    -16.0 ps SS, -12.5 FF  -3.2 ps FF, 1 endpoint
port-register skew             71.4 ps, 211 over      49.3 ps, 24 over
clock pin slew at TT           121.9 ps               42.3 ps
slew pins over 320 ps          51                     13
IR drop VDD / VSS              0.31% / 0.27%          0.33% / 0.35%
=============================  =====================  =====================
