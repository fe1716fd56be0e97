..
   ------------------------------------------------------------------
   route-pipe-2.rst
   Pipeline from placement to layout with SRAM pin keep-out
   ------------------------------------------------------------------

=============================================
Run route-pipe-2: Pipeline SRAM Pin Keep-Out
=============================================

The pipeline had reached global route without overflow but at -355.7 ps
(run groute-5). This run follows the cause back to the clock tree stage,
changes global placement and the SRAM clock buffers, and takes the
partition through detailed route, finish and abstract.

1 Diagnosis
===========

The worst path of groute-5 ran from a select register through three
fanout buffers and four gates into the context SRAM's write data, with
hold buffers between the gates::

    _19703_/Y (AO21x1_ASAP7_75t_L)     37.4 fF   361.3 ps   1062.2
    hold1959/Y (BUFx2_ASAP7_75t_L)     38.7 fF   200.8 ps   1279.8
    _19710_/Y (NAND2x1_ASAP7_75t_L)     6.2 fF   173.7 ps   1543.6
    u_lookup.u_context.u_macro/wd_in[66]                    1675.5
    slack (VIOLATED)                                        -355.7

The gates stand 3 um west of the replica column, at x = 54.4 um, but
their hold buffers stood far away. The following table gives the places.

==============  ==============  ===============
Instance        x, y (um)       From its driver
==============  ==============  ===============
_19703_         54.4, 62.1
hold1959        49.0, 92.6      36 um
_19710_         56.4, 61.3      38 um
hold3409        36.7, 55.1      26 um
hold3410        38.0, 47.8      8 um
==============  ==============  ===============

The hold buffers were added by the clock tree stage, whose legalisation
after hold repair moved cells up to 68.5 um and raised the wire length by
46%::

    [INFO RSZ-0046] Found 1616 endpoints with hold violations.
    total displacement      61984.8 u
    max displacement           68.5 u
    delta HPWL                   46 %

Global placement had packed the strip in front of the SRAM columns to its
target density, so the buffers that repair put at the SRAM pins found no
free sites there. The context SRAM's pins face the channel behind the
replica column, which has no rows, so every buffer for them also lands in
that strip. Global route then detoured the long nets around the pins.

The SRAMs needed the hold buffers because their clock came late. Each SRAM
clock pin had a BUFx4 of its own, which drives the 25 fF pin in 80.4 ps
at SS against 49.5 ps for a register leaf, so the SRAMs were clocked
31 ps after their registers. With the SRAMs' 50 ps hold time, every write
data, address and enable pin needed a buffer chain.

2 Fix
=====

Two changes went into the next run:

* Global placement gets a soft blockage 3.24 um deep in front of each
  SRAM's west pin edge, removed before legalisation, so the strip keeps
  free sites for the tree stage's buffers (``pin_keepout`` in the
  pipeline settings, zero for the home).
* The SRAM clock buffer is a BUFx12, which takes the SRAM clock to within
  a few picoseconds of its registers.

The placement after the clock tree is shown below. The band in front of
the replica column, left free by global placement, now holds the hold
buffers of the SRAM inputs.

.. image:: route-pipe-2.png

3 Results
=========

The figures before and after are given in the following table (setup at
SS, hold the worst of SS and FF).

=============================  ================  ============
Figure                         groute-5          this run
=============================  ================  ============
Hold endpoints after the tree  1,616             1,441
Hold buffers after the tree    not logged        1,255
Legalisation, max move         68.5 um           37.3 um
Legalisation, HPWL             +46%              +22%
Tree stage WNS / hold          -24.3 / -12.3     -42.2 / +3.5
Global route overflow          0                 0
Global route usage             42.8%             35.7%
Global route WNS / TNS         -355.7 / -3223.8  -5.9 / -92.0
Global route hold              -31.3             -20.4
=============================  ================  ============

Every setup miss left after global route is a request port into the input
queue (``req_key``, ``req_variant``, ``req_length``) or ``cpl_retire``
into the completion heads, whose paths carry the hold buffers that the
60 ps request hold floor needs. The hold misses are the east tag SRAMs'
write data at FF (-20.4 ps on ``u_lookup.g_tag[3]``), which global route
leaves as the tree stage repaired them.

4 Detailed route
================

Detailed route started from this global route on six threads. Pin access
found an access point for every macro pin (607 in plane, none missing),
and the router did not stop on the replica pins (DRT-0255), which now lie
on the M4 tracks. The violations after each iteration are given in the
following table.

=========  ==========  ============
Iteration  Violations  Time (min)
=========  ==========  ============
0          11,132      12.4
1          2,226       17.9
2          1,726       19.4
=========  ==========  ============

The third optimization pass read 1,487 violations at its 100% mark, and the
route was then stopped unfinished at the end of the session, so the pipeline
has no final database, GDS or abstract from this run, and sign-off was not
run. Open are the request and retire port misses (budgets), the -20.4 ps
hold at the east tag SRAMs after global route, which global route does not
repair, and the router's run time.
