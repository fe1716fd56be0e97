..
   ------------------------------------------------------------------
   place-1.rst
   Setup repair at placement of both partitions
   ------------------------------------------------------------------

=================================
Run place-1: Placement Closure
=================================

Both partitions were placed at the slow corner with ideal clocks. Before this
run the placement stage repaired slew and load only, and both missed the
-48 ps limit at placement. The pipeline's worst paths ran from the completion
head pointers to the completion outputs, the home's from ``rst_n`` to the
host and command ready outputs.

The pipeline's worst path before the change, from ``place_paths.rpt``::

    u_completion.g_port[1].head[1]_reg/QN (SDFHx1_ASAP7_75t_L)    57.2
    place1195/Y (BUFx24_ASAP7_75t_L)    99 loads              203.8
    _22371_/Y (AO21x1_ASAP7_75t_L)                            331.7
    cpl_haddr[164] (out)                                      365.7
    output external delay  -672.0      required                250.0
    slack (VIOLATED)                                         -115.7

1 Changes
=========

Three changes were made to the placement stage, in this order:

1. ``repair_timing -setup -repair_tns 100`` after ``repair_design``. It
   resized 1,007 cells (878 of them by Vt) and cloned 19 in the pipeline.
2. The resizer may now size a scan flop within SDFH (x1 to x4). The head
   pointer flops were SDFHx1 with 69 ps of clock-to-output into five loads.
3. ``scan_en`` is freed from its case analysis while ``repair_design`` runs,
   because the resizer leaves a constant net alone. Before this, the enable
   reached 5,651 scan flops through one unbuffered net, which the clock tree
   stage met as a slack of -14,227 ps once the enable was freed there.

The home was also stitched into 8 chains, after its port list went to 8
scan inputs.

2 Results
=========

The slack at placement after each change is given in the following table,
at SS with ideal clocks.

========  =============  ==========  ==========  =========  =========  ======
Level     Step           WNS (ps)    TNS (ps)    Area um2   Util %     SLVT
========  =============  ==========  ==========  =========  =========  ======
kce_pipe  before         -115.7      -17,464.1   3,338.0    59.1       2.8%
kce_pipe  repair_timing  -54.6       -7,050.5    3,337.8    59.1       7.3%
kce_pipe  SDFH sizing    -13.8       -85.5       3,335.2    59.1       5.4%
kce_pipe  enable tree    -2.6        -5.4        3,408.6    60.4       2.9%
kce_home  before         -93.0       -270.9      1,279.2    63.2       6.5%
kce_home  repair_timing  -60.6       -167.4      1,285.1    63.4       6.6%
kce_home  SDFH sizing    -49.6       -139.1      1,308.8    64.6       6.6%
========  =============  ==========  ==========  =========  =========  ======

The last pipeline row was also placed against newer budgets, which give the
completion data outputs 362 ps inside the partition instead of 250, so part
of its gain is the budget's. Its remaining misses are ``cpl_valid`` outputs
(the head pointer decode into the valid select).

3 Open paths
============

The home's three misses are all one path through the partition, from the
``rst_n`` input (200 ps budget) across the full 257 um height to the ready
outputs on the north and south edges, which mask the readies with the reset::

    rst_n (in)                          input external delay 200   289.4
    _12272_/Y (NOR2x2_ASAP7_75t_SL)                                 406.2
    host_rsp_ready (out)                output external delay 550   432.6
    slack (VIOLATED)                                                -49.6

It misses by 1.6 ps more than the placement limit and is fixed by the budget
or by a registered mask, not by placement. SLVT stays under 7% of the cells
at both levels against the specification's 28%.
