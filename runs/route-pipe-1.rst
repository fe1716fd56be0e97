..
   ------------------------------------------------------------------
   route-pipe-1.rst
   First detailed route of the pipeline, stopped on SRAM pins
   ------------------------------------------------------------------

=====================================
Run route-pipe-1: Pipeline Detail Route
=====================================

The pipeline went into detailed route from a clean global route (no
overflow, 41.6% of the resources, 270,568 um of wire) with setup at
-24.7 ps and hold at -38.9 ps, both on the request data fields. Pin access
found an access point for every pin, but none in plane for the macros::

    #macroValidPlanarAp    = 0
    #macroValidViaAp       = 817
    #macroNoAp             = 0

Twelve minutes into the first iteration the router stopped::

    [ERROR DRT-0255] Maze Route cannot find path of net
      u_lookup.g_replica\[1\].u_replica.read_data\[44\] in worker of
      routeBox ( 55860 23940 ) ( 59850 27930 ).

1 Diagnosis
===========

All nine failing pins belong to the two replica macros
(``fakeregfile_128x64``, four on one and five on the other). Their pins are
0.024 um squares on M4 at the macro's west edge, on a 0.048 um grid counted
from the macro's origin. The macros stood on the 0.27 um row grid, so their
pins lay between M4 tracks wherever the macro's bottom was not also a
multiple of 0.048 um, and they could only be reached by a via from M5, over
which the supply straps and other wires also run. The tag SRAMs, with the
same pin grid, happened to stand on track.

2 Fix
=====

Every pipeline SRAM now stands with its bottom on a multiple of 2.16 um,
the least common multiple of the row height and the M4 pitch. The floorplan
check still passes its macro rules (orientation, grid, keep-outs), and the
start utilization is 52.2%. The rerun from the floorplan was started with
this change; its figures are in the runs table when it ends.
