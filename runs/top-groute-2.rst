..
   ------------------------------------------------------------------
   top-groute-2.rst
   Top global route after the host and adjustment fixes
   ------------------------------------------------------------------

==============================================
Run top-groute-2: Channels and Host Handshake
==============================================

The second global route of the top started from the clock tree of
top-cts-2, in which the host nets were left to the home. It first ran with
the layer adjustments of the partitions, and a trial of two congestion
iterations on the same database showed where the demand went.

1 Channel congestion
====================

With the host buffers gone, 6,190 gcell edges were still congested after
two iterations, now in the home channel (x 140 to 180 um, y 175 to 300 um)
and in the channels between the pipelines. The nets were the scan inputs
and outputs of the pipelines, which run up the home channel from the south
edge to the pins on each pipeline's east edge, and the nets between the
home channel and the lane strip, which can cross the pipeline column only
in the 10 um channels between the pipelines. The top's cells fill 8% of its
free rows, so the adjustments were lowered to 0.30 on M2, 0.15 on M3, 0.10
on M4 to M6 and none on M7. Two iterations then left 2,200 congested edges,
and the full route converged to four::

    M2             1422993        156399           10.99%             0 /  0 /  0
    M4             1638707        103230            6.30%             2 /  0 /  4
    Total          8897104        952606           10.71%             2 /  0 /  4

2 Host handshake
================

The four overflowing edges lie at the home's north-west corner and belong
to ``host_req_valid`` and ``host_req_ready``::

    srcs: net:host_req_ready net:host_req_valid
    comment: capacity:0 usage:2 overflow:2
    bbox = (179.5500, 450.8700) - (180.1200, 451.7280) on Layer -

The top's register block counts host reads from ``host_req_valid &&
host_req_ready``, so both nets have loads in the home channel. Their die
pins stand over the home's own pins on the north edge, where the home's
abstract blocks M1 to M6 to the die edge, so no wire can leave the pin
towards the channel. The stage fails on these edges, as it must, and the
design was not routed in detail.

The fix is in the RTL: the home can give the top a registered host read
strobe on its south edge, or keep the count itself. The top's flow needs no
change for it.

3 Results
=========

The figures of this run are given in the following table.

==================  ============  ============
Figure              top-groute-1  top-groute-2
==================  ============  ============
overflow            13,234        4
congested edges     4,284         2
setup WNS at SS     (not reached) -173.0 ps before repair
==================  ============  ============

The setup miss at global route ends at the enable of one of the top's
register-bank clock gates. Setup repair on the global-route parasitics was
still in its first iteration after 17 minutes and was stopped, since the
stage would fail on the four edges in any case. Detailed routing, fill,
the final views and the sign-off run were not reached.
