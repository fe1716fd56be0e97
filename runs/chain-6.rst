..
   ------------------------------------------------------------------
   chain-6.rst
   Partitions rebuilt on the idle-gated RTL
   ------------------------------------------------------------------

=========================================
Run chain-6: Partitions on Idle-Gated RTL
=========================================

Chain 6 rebuilt the partitions from the idle-gated RTL (319a7a4), with the
new ``cpl_retire`` hold floor of 60 ps and the changed global route, at 7
threads each. The pipeline was built twice and the home five times. The
top was not rebuilt, so no figure of the engine comes from this chain.

1 Pipeline
==========

The figures of the two builds are given in the following table, from the
flow's own extraction and from sign-off's preliminary runs (so-pipe-6 and
so-pipe-6b).

========================  ==================  ==================
Figure                    pipe-6a (8cce9fa)   pipe-6b (a8fba45)
========================  ==================  ==================
setup at global route     -22.1 ps            -32.9 ps
setup at sign-off, SS     +3.4 ps             -7.2 ps (86)
hold at sign-off          +4.9 ps             +2.1 ps
port-register skew, SS    60.2 ps (56 over)   met
clock pin slew, slew      met                 met
cells                     24,708              24,170
========================  ==================  ==================

The first build met setup, hold and slew. Its hold at the ``cpl_retire``
inputs, which missed by 4.8 ps in pipe-5, is met with the new floor, and
no input needed the further hold margin that the first global route of
this chain gave every input (that run put two hold buffers on request
data and read -31.7 ps of setup there). Its tree put port registers up to
60.2 ps after the mean, since the new bank gates change the tree. The
second build balances the tree to the mean as the home's flow does (14
moves, 12 of them removed delay buffers), which meets the port-register
bound but moves the tag macros' clocks against the request budget: the
worst paths are ``req_set`` into the tag macros' address through a hold
buffer, -7.2 ps at SS after the ECO's 212 Vt swaps. The second build is
the one of record, since it is what the committed flow builds.

2 Home
======

No build of the home passed global route, as the following table shows.

=======  =======  ===============================================  ==========================================
Run      Flow     Change                                           Global route
=======  =======  ===============================================  ==========================================
home-6a  bdd1a93  wire bound 100 um, two hold rounds               712 buffers, legalisation failed
home-6b  8cce9fa  wire bound 150 um                                stopped after 25 min of congestion repair
home-6c  e0a6b76  no bound, fetch-input margin, scan delay cells   223 overflowing edges, setup -99.6 ps
home-6d  a8fba45  as 6c with one hold round                        14 overflowing edges, setup -80.4 ps
home-6e  3e509bc  flow of home-5                                   12 overflowing edges, setup -150.6 ps,
                                                                   hold -47.4 ps
=======  =======  ===============================================  ==========================================

The cause is the home's part of the RTL change, not the flow. A trial of
the flow at 3e509bc on the frozen ``kce_home_host`` (the home-oldrtl
trial, 4 threads) passed global route with no overflow, -21.7 ps of setup
and +6.7 ps of hold, as home-5 did. With the host data enable, the tree
builder's delay buffers sit elsewhere, and the balance to the mean added
buffers in front of clock gates in 79 of its 80 moves instead of removing
delay buffers (old RTL: 25 moves, 10 removals and 15 gate buffers). The command registers
behind those gates then launch late: ``op_bucket[0]_reg`` clocks at 628 ps
at SS, and its path into the version macro's write data misses by up to
150 ps. A trial that let the balance put at most one buffer in front of
any gate (home-gb, 34 moves, 33 of them gate buffers) failed the same way
(14 overflowing edges, -142.9 ps of setup, -56.8 ps of hold), so the
buffers in front of gates are not the whole cause. The next step is to
compare the two trees before the balance, gate by gate, and find why the
builder places its delay buffers differently once the host data registers
take their own enable.
