..
   ------------------------------------------------------------------
   top-place-1.rst
   First placement of the top with hardened partitions
   ------------------------------------------------------------------

==========================================
Run top-place-1: Top Placement at SS
==========================================

The top was placed with the four pipelines and the home as hardened blocks,
each taken as an abstract LEF and a Liberty view written from its own
database, one corner a session. The die is 226.4 x 451.7 um (2:1), the pipes
stand at x = 76.6 um, 10.15 um apart, and the home sits in the north-east
with its north edge on the die edge. Timing is at SS with an ideal clock at
the top and no routing.

The worst slack by view source is given in the following table.

==============================  ========  ============================================
Partition views from            WNS (ps)  Worst path
==============================  ========  ============================================
placed databases                +28.7     every interface met
clock-tree databases            -16.3     into ``u_home/host_rsp_valid``
budget-exact stand-ins          -0.7      request control fields to ``u_pipe3``
==============================  ========  ============================================

With the clock-tree views the interfaces read: lane ingress +31.1 ps, E1
retire loop +82.5 ps, requests to the pipes +51.1 ps, home channel
+174.1 ps, host -16.3 ps. The host miss comes from the home's own clock tree,
which spreads from 440 to 633 ps, while the top times the capture at the
earliest register. The top has 23,955 cells, 10.1% SLVT, and no slew,
capacitance or fanout violations.

Two faults were fixed on the way. Synthesis had merged the four per-partition
reset registers into one flop driving the whole die; the script now keeps
one a partition. A view written from a database before its clock tree
counted the unbuffered root gate (1.7 ns) as clock latency, which made the
output arcs negative at the top; such views now take that latency as zero.

Not run here: the top's clock tree, routing, IR drop and DRC.
