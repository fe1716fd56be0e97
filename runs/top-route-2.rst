..
   ------------------------------------------------------------------
   top-route-2.rst
   Top on the second-pass pipeline views to GDS, and flat timing
   ------------------------------------------------------------------

==========================================
Run finish-top-1: Top to GDS
==========================================

The top was rebuilt at commit 4a71262 on 8 threads, from its views of
finish-pipe-2 and finish-home-1 (one corner a session), with the
placement density and tree settings of top-trial-2.

1 Stages
========

Global route (groute-top-4) had no overflow and read -34.3 ps setup at SS
and -0.4 ps and -39.1 ps hold at SS and FF. Detailed route stopped at its
cap of 12 passes after 76 minutes, with 12,706, 3,869, 3,368, 732, 470,
361, 333, 304, 286, 280, 145, 121 and 109 violations after its passes.
The route stage's report::

    drc                  109
    antenna_violations   0

Finish filled, extracted and streamed the GDS with both partitions' GDS
merged (no orphan cells). Its final report::

    setup_SS_ps          -44.977798
    hold_SS_ps           -27.030655
    setup_FF_ps          184.653076
    hold_FF_ps           -60.522503
    cells                30942
    drc                  109

The markers left are of the kind read in top-trial-2: M3 signal wires
against the via stacks of the top's M2-to-M9 grid.

2 Flat Timing
=============

``make kce_top-flat-timing`` read every level's final netlist and SPEF
(flat-top-1), in both modes at SS and FF::

    flat timing func SS: setup -88.7 ps, hold -24.1 ps
    flat timing shift SS: setup 371.6 ps, hold 13.8 ps
    flat timing func FF: setup 133.5 ps, hold -52.1 ps
    flat timing shift FF: setup 414.1 ps, hold -19.6 ps

The worst setup path runs from a top register clocked at 663.5 ps into
``u_pipe0/p1_access[26]_reg``, clocked at 1633.3 - 952 = 681.3 ps, with
1,039.5 ps of data from launch to the pipeline register.

3 Not Run
=========

The top's full ``signoff run`` and its scan shift simulation on this
database were not made in this session.
