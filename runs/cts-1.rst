..
   ------------------------------------------------------------------
   cts-1.rst
   Clock tree and post-tree repair of both partitions
   ------------------------------------------------------------------

==============================
Run cts-1: Clock Tree Closure
==============================

The clock tree stage builds one tree on BUFx12 with the wires estimated on
M5, reads the constraints again with ``clock_tree_built`` set (the budgets
then count from the mean register arrival) and repairs setup and hold at SS
and FF together, with ``scan_en`` free so that the chains' shift paths are
held too. Four runs were needed to reach a usable tree.

1 Faults and fixes
==================

**Scan enable.** The first run stopped in setup repair::

    0* | ... | -14226.713 | -150481.4 | ... | 1854 | _12449_/SE

``scan_en`` had been constant at placement, so the resizer had never built
its tree, and ``repair_design`` then strung 36 buffers in series across the
home. The enable tree is now built at placement, and its setup is dropped in
the flow with ``set_false_path -setup -from scan_en``, because it switches
only in shift, whose 10 ns period the shift constraints time.

**SRAM clocks.** The SRAM clock pins come off the tree before it is built.
Hung directly on the nearest register leaf, five pipeline macros shared one
leaf, whose driver then saw 144 fF and clocked them 113 ps after its
registers::

    clkbuf_leaf_18_clk_regs/Y (BUFx12_ASAP7_75t_L)   144.1 fF  1335.6
    u_lookup.g_tag[1].u_tag.u_macro/clk              300.9 ps  1448.5

Hold repair then needed up to 185 ps on the SRAM inputs and put chains of
BUFx2 into the tag enable path (setup -152 ps). Each SRAM clock pin now has
a BUFx4 of its own beside the macro, driven from the input of that leaf
buffer, so the macro is clocked with the registers.

**Hold buffers.** Most hold misses are inputs with the budgets' minimum delay
of 0 to 20 ps, captured by registers clocked after the mean arrival. The
home took 2,543 BUFx2 and grew to 77.7% utilization. Freeing the kit's HB
delay cells for hold repair alone cut this to 793.

2 Results
=========

The figures after each home and pipeline run are given in the following
table (SS setup, worst hold over SS and FF).

========  ====================  ==========  ==========  =========  ======  ======
Level     Run                   WNS (ps)    Hold (ps)   Area um2   Util %  SLVT
========  ====================  ==========  ==========  =========  ======  ======
kce_home  shared SRAM leaf      -128.7      3.6         1,574.4    77.7    5.5%
kce_home  own SRAM buffer, HB   -170.1      -0.1        1,463.3    72.2    6.6%
kce_pipe  shared SRAM leaf      -152.4      -112.2      3,893.1    69.0    3.4%
kce_pipe  own SRAM buffer       -64.1       -37.0       3,856.2    68.3    3.5%
========  ====================  ==========  ==========  =========  ======  ======

The tree's latency at SS is 340 to 465 ps in the pipeline and 425 to 570 ps
in the home. The gated branch of the pipeline averages 354 ps and its
free-running branch 386 ps; in the home 483 and 537 ps (28 registers).

3 Paths left to the budgets and the RTL
=======================================

The home's worst path ends on its root clock gate. The gate's enable takes
the fetch, host and command valids straight from the ports, and the gate is
clocked about 330 ps before the mean register arrival that the budgets count
from::

    fetch_valid[1] (in)  input external delay after the mean arrival
    u_clock_gate.u_gate/ENA (ICGx1_ASAP7_75t_L)
    slack (VIOLATED)                                   -170.1

No placement or tree fixes this: either the valids reach the enable from a
register, or the budgets of those inputs leave room for the gate's early
clock. The same holds for ``rst_n`` to the ready outputs (-42.5 ps).

In the pipeline, the request data fields have 162 ps inside the partition
(760 ps budget) and a minimum delay of 20 ps. Their capture registers in the
input queue are clocked up to 100 ps after the mean, so hold needs delay
that setup cannot give, and both miss (setup -64.1 ps on ``req_length[2]``
to ``p1_access[34]_reg``, hold -37.0 ps on ``req_key`` to
``u_input.entry_access``).
