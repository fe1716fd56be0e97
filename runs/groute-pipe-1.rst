..
   ------------------------------------------------------------------
   groute-pipe-1.rst
   Global route of the pipeline partition
   ------------------------------------------------------------------

======================================
Run groute-pipe-1: Pipeline Global Route
======================================

The pipeline was routed globally from its clock tree checkpoint (23,441
cells, 68.3% of the rows) on M2 to M6. Three runs were needed.

1 Runs
======

With layer adjustments of 0.50, 0.35, 0.25, 0.20 and 0.20 on M2 to M6, the
first routing pass left overflow on M3 and M5::

    M3   199047   137278   68.97%   0 /  2 / 31
    M5   203170    89654   44.13%   0 /  2 / 45
    Total          452157  52.52%   3 /  4 / 100

With 0.45, 0.30, 0.20, 0.15 and 0.15 the pass was clean (41.6% of the
resources used, 270,568 um of wire)::

    Total           915596        381142           41.63%   0 /  0 /  0

That run still failed its overflow gate, on a congestion report left by an
earlier, stopped run: the router writes the report only when it overflows.
The stage now removes old reports before routing.

Setup repair on global-route parasitics then took the worst slack from the
request data fields to the completion head pointers at -15.1 ps. Hold
repair added buffers at the SRAM write data pins, and after legalisation a
NAND2x1 drove 34 fF with a 455 ps slew into the context SRAM::

    _18955_/Y (NAND2x1_ASAP7_75t_L)   34.2 fF   454.7 ps   1207.8
    hold3833/Y (BUFx2_ASAP7_75t_L)    39.3 fF   261.9 ps   1571.3
    u_lookup.u_context.u_macro/wd_in[83]                    1658.4
    slack (VIOLATED)                                        -327.6

Hold is therefore left as the clock tree stage repaired it, and global
route only repairs slew, load and the worst tenth of the setup endpoints.

2 Results
=========

The figures of the three runs are given in the following table (SS setup,
worst hold over SS and FF).

==============================  =========  ==========  =========  ========
Run                             Overflow   WNS (ps)    Hold (ps)  Util %
==============================  =========  ==========  =========  ========
adjustments 0.50 to 0.20        100        n/a         n/a        70.2
0.45 to 0.15, hold repair       0          -327.6      -35.1      68.5
0.45 to 0.15, no hold repair    0          see finish  see finish 68.3
==============================  =========  ==========  =========  ========

3 Rerun with the SRAMs on the track grid
========================================

After the SRAMs were moved onto the 2.16 um grid, global route was again
clean (no overflow) and setup repair reached -2.0 ps, but the incremental
route after legalisation left the context SRAM's write data behind long
detours::

    _19678_/Y (AO21x1_ASAP7_75t_L)     33.3 fF   436.7 ps    932.6
    _19679_/Y (AO21x1_ASAP7_75t_L)     34.4 fF   455.2 ps   1422.4
    u_lookup.u_context.u_macro/wd_in[68]                    1778.6
    slack (VIOLATED)                                        -460.7

Legalisation moved no cell more than 19.4 um, so the length comes from the
router's detours around the SRAM pins, where the clock tree stage's hold
buffers sit. A second slew repair on global-route parasitics, followed by
legalisation and an incremental route, took the same checkpoint from
-460.7 to -229.8 ps. It is now part of the stage. Detailed routing was not
started at this slack. The next steps are fewer hold buffers at the SRAM
write data (registers clocked with the SRAM, or a larger halo so the
buffers have room beside the pins) and a routing check of the pin region.

4 Rerun with the request hold floor
===================================

With the request fields' minimum delay raised to 60 ps in the budgets, the
clock tree stage ended at -24.3 ps setup and -12.3 ps hold, and setup repair
on global-route parasitics reached -0.1 ps. The incremental route after
legalisation again lengthened nets into the context and tag SRAMs, and the
stage ended at -355.7 ps with no overflow. The SRAM pin region, not the
budgets, now limits the pipeline, and detailed routing was not started.
