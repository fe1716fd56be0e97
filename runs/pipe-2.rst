..
   ------------------------------------------------------------------
   pipe-2.rst
   Pipeline rebuilt with the clear-queue fix, port buffers and hold
   repair at global route
   ------------------------------------------------------------------

==============================================
Run finish-pipe-2: Pipeline to GDS, second pass
==============================================

The pipeline was rebuilt from synthesis at commit 7650a37: the RTL with
the clear-queue comparison (d049b78), every port buffered at placement,
and hold repaired on global-route parasitics. Every stage ran on eight
threads.

1 Reasons
=========

The sign-off run of finish-pipe-1 failed ``electrical`` on 232 ports that
met logic with no buffer between, and ``slack`` on hold, -27.4 ps at SS
from ``scan_in[15]`` into its chain's first flop, since the routed
database takes Vt swaps only and the global-route stage repaired no hold.
A trial with both changes (pipe-groute-9) met hold at its global route
with no overflow.

2 Stages
========

Global route had no overflow and read -10.6 ps setup and -3.2 ps hold.
Detailed route finished clean in 47 minutes, with 11,691, 2,261, 1,892,
179, 10 and 0 violations after its passes. The ECO stage made 192 Vt
swaps on the extracted design (setup from -16.1 ps to +0.1 ps at SS).

3 Sign-off
==========

The full ``signoff run`` (modes func and shift, SS, TT and FF, extracted
parasitics) passes every item except ``slack`` and ``ir``. The
``electrical`` and ``clocks`` items now pass (they failed in finish-pipe-1
on unbuffered ports and 52.9 ps of port-register skew). The figures
before and after are given in the following table.

============================  ==================  ==================
Figure                        signoff-pipe-1      signoff-pipe-2
============================  ==================  ==================
Setup at SS                   -1.8 ps             +0.4 ps
Hold, worst corner            -27.4 ps (SS)       -6.3 ps (SS)
Ports without a buffer        232                 0
IR drop, VDD / VSS            1.43% / 1.38%       1.43% / 1.38%
Cells (final database)        22,776              23,972
============================  ==================  ==================

The hold misses left run from the input ``cpl_retire[2]`` into
``u_completion.g_port[1].valid[5]_reg``, 3 endpoints at SS and 5 at FF,
by 17 ps in all. The IR drop is unchanged, since the grid was not
changed.
