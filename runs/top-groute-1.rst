..
   ------------------------------------------------------------------
   top-groute-1.rst
   Top global route blocked by host hold buffers
   ------------------------------------------------------------------

=============================================
Run top-groute-1: Host Nets Across the Home
=============================================

The first global route of the top started from the clock tree of
top-cts-1 and ran all 50 congestion iterations (23 minutes) without
clearing its overflow. The router's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1009134        188183           18.65%            29 /  0 / 3615
    M3             1407755        379949           26.99%             1 / 22 / 421
    M4             1464152        148397           10.14%            133 /  0 / 7041
    M5             1275164        216200           16.95%             1 /  8 / 294
    M6             1132657         33538            2.96%            43 /  1 / 1859
    M7             1124219         94502            8.41%             1 /  1 /  4
    Total          7413081       1060769           14.31%            208 / 32 / 13234

The stage was stopped there, before repair and detailed routing.

1 Diagnosis
===========

Of the 4,284 congested gcell edges, 4,222 have a capacity of zero, and all
lie inside the home's outline (x 180 to 222 um, y 250 to 452 um), mostly
along its north edge. The home's abstract blocks M1 to M6, and M7 runs
vertically, so no horizontal wire can cross it.

The host ports lie on the die's north edge exactly over the home's own host
pins. Post-tree hold repair at FF had inserted a hold buffer on each host
input net, because the home's view asks for 272 ps of hold time at
``host_rsp_valid``. The buffers could only be placed outside the home, in
the home channel at x = 174 um, so each host net ran from the die pin
across the home's north edge to the channel and back. The scan nets to
``u_pipe3``, which run up the home channel, were then pushed into the home
as well.

2 Fix
=====

The nets between the host ports and the home are now marked dont_touch
before repair at the clock tree stage, so neither hold nor setup repair
buffers them. The home registers these ports at its own pins, and their
timing is the home's. The hold margin of the top's repair was lowered from
10 to 5 ps, since the 8,287 hold buffers of top-cts-1 also cost the lane
ingress paths 120 ps of setup at SS.

3 Open
======

The host inputs keep the misses that the home's view states: -140.5 ps of
setup and -24.5 ps of hold at ``u_home/host_rsp_valid`` after top-cts-1.
