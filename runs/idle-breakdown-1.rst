..
   ------------------------------------------------------------------
   idle-breakdown-1.rst
   Idle standard-cell power of the engine by cell group
   ------------------------------------------------------------------

==============================================
Run idle-breakdown-1: Idle Power by Cell Group
==============================================

The idle power check of checks-4 (c7cc0d0) read 11.07 mW idle against
56.39 mW at full load, 19.63% against the 15% limit. This run splits the
idle figure into cell groups on the same inputs: the databases of pipe-4,
home-3 and top-3 as copied by that check, and its SAIF windows of the
gate-level workload (load 622.1 to 1716.0 ns, idle 1724.5 to 2771.7 ns,
clock 0.952 ns). The analysis is at TT with the placement estimate of
parasitics, as in the check.

1 Method
========

``checks/power_breakdown.tcl`` reads one level and one window exactly as
the check's own power script does. It walks the clock tree from the
``clk`` port and gives every buffer, clock gate, register and macro clock
pin the branch it hangs on, which is the free-running root or the nearest
clock gate. Each cell's internal, switching and leakage power is summed by
group. Switching power is booked to the driving cell, so the load of the
register clock pins is found under the clock buffers. The script stops
with an error when less than 95% of the pins are annotated, when a
register or gate lies off the clock tree, or when the groups differ from
the level's ``report_power`` total (less macros and pads) by more than
0.1%. It ran once a level and window, one thread, for example:

.. code-block:: sh

   DB=kce_pipe.odb PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
   SCOPE=power_trace_tb/bench/dut/u_pipe0 SAIF=idle.saif \
   openroad -no_init -no_splash -exit -threads 1 checks/power_breakdown.tcl

The groups add up to the check's figure of every instance in both windows
(u_pipe0 idle 1.9813 against 1.9812 mW, top load 15.4504 against
15.4505 mW, engine idle 11.069 mW). With the scope ``dut/u_pipe9`` the
script annotated no pin and stopped with ``FIGURE error activity
annotation not read``. With the pipeline's database under the home's
scope it stopped with ``FIGURE error 3.76% of pins annotated``.

2 Results
=========

The idle power of each instance and of the engine is given in the
following table in mW. Dynamic power (internal plus switching) is shown
by group, and the leakage of all standard cells in a row of its own.

===============================  =======  =======  =======  =======  ======  ======  ======  =====
Group                            u_pipe0  u_pipe1  u_pipe2  u_pipe3  u_home  top     engine  share
===============================  =======  =======  =======  =======  ======  ======  ======  =====
free-running clock tree          1.017    1.017    1.017    1.017    0.579   1.331   5.978   54.0%
clock gates (``ICGx1``)          0.006    0.006    0.006    0.006    0.015   0.009   0.050   0.5%
registers on free-running clock  0.504    0.504    0.504    0.504    0.089   0.654   2.759   24.9%
clock buffers behind gates       0.191    0.179    0.191    0.179    0.186   0.000   0.927   8.4%
registers behind gates           0.201    0.201    0.201    0.202    0.184   0.000   0.989   8.9%
combinational logic              0.000    0.000    0.000    0.000    0.000   0.000   0.000   0.0%
leakage, all standard cells      0.061    0.062    0.061    0.061    0.029   0.092   0.367   3.3%
total, as the check              1.981    1.970    1.981    1.970    1.081   2.086   11.069  100%
===============================  =======  =======  =======  =======  ======  ======  ======  =====

No data net toggles in the idle window, so the idle figure is clock power
and leakage alone. The free-running tree holds 146 buffers and inverters
in a pipeline, 80 in the home and 229 in the top. Its delay buffers take
0.332 mW in each pipeline (43 ``delaybuf`` cells), 0.347 mW in the home
(48) and 0.247 mW in the top (91 ``clock_delay`` cells), 1.92 mW in all.
The tree of a pipeline also clocks six of its seven macros (the four tag
and two replica macros, 0.148 mW of ``clkbuf_macro`` buffers).

The registers on the free-running clock are given by unit in the
following table, as their names show. An idle register on the free clock
takes 1.34 uW.

=========  ==============================================  =========  ========
Level      Unit                                            Registers  mW
=========  ==============================================  =========  ========
pipeline   ``u_completion`` (128 select copies, 48 valid,  176        0.239
           head and next pointers)
pipeline   ``p1_access``                                   149        0.200
pipeline   ``u_broadcast``, ``u_input``, ``sweep_row``,    48         0.065
           P1 control
home       ``g_fetch`` queue pointers                      33         0.045
home       ``u_credit``, resets, handshakes                33         0.044
top        ``u_registers`` (six 32-bit statistics          277        0.372
           counters, register port inputs)
top        ``g_port`` ingress entries and valid bits       101        0.136
top        ``table_base``                                  59         0.079
top        dispatch, reset, fill and fetch valid bits      50         0.067
=========  ==============================================  =========  ========

The check counts no macro. It takes the total of ``report_power`` less
its Macro row, and only its printed level figure adds 1.5 mW a macro. The
macro models give 22.61 mW internal power and 0.90 mW leakage in each
pipeline over the idle window, from the six macros on the free-running
clock, and 0.90 mW leakage in the home, whose macros are all gated.

3 Clock Gates in the Idle Window
================================

Every root gate stays shut through the idle window. The top's gate passes
0.05% of the clock edges, one pulse. Exactly one bank gate in each
pipeline and in the home stays enabled, with its enable high for the whole
window, as listed in the following table. The other 56 gates of each
pipeline, 50 of the home and 93 of the top pass no edge.

========  =========  =========================================  =========  ==========
Instance  Gate       Registers                                  Enabled    Branch mW
========  =========  =========================================  =========  ==========
u_pipe0   _31011_    150, ``u_input`` entry                     100%       0.392
u_pipe1   _31010_    150, ``u_input`` entry                     100%       0.381
u_pipe2   _31011_    150, ``u_input`` entry                     100%       0.392
u_pipe3   _31009_    150, ``u_input`` entry                     100%       0.381
u_home    _12339_    137, host data register (``u_host``)       100%       0.369
========  =========  =========================================  =========  ==========

The open pipeline gate is that of the input queue entry at the write
pointer, which loads the request pins every cycle while the queue is not
full, so that the late ``req_valid`` is kept off the write enable. The
home's host data register loads whenever it is empty, for the same reason
on ``host_rsp_valid``. These two banks make up all of the group behind
gates, 1.92 mW.

4 Consequence for the Fix
=========================

With the load figure unchanged at 56.39 mW, idle must fall from 11.07 to 8.46 mW,
by 2.61 mW. The largest group is the free-running clock tree (54%), and
then the registers on it (25%). No single change of the ones below is
enough, as the following table shows.

=======================================================  =========
Change                                                   Idle saved
=======================================================  =========
input queue entry and host data banks shut when idle     1.92 mW
delay buffers of the free-running tree                   1.92 mW
``p1_access`` behind a gate (four pipelines)             0.80 mW
completion select copies behind a gate                   0.69 mW
top statistics counters and register port inputs gated   about 0.32 mW
=======================================================  =========

The two always-enabled banks together with ``p1_access`` save 2.72 mW,
which gives 8.35 mW (14.8%) and leaves 0.11 mW of margin. All three load
every cycle to keep a late valid off their enable, so their enable must
come from a flop a cycle ahead, which touches the request path from T1
to P1 and the host data path. The delay buffers pad the free-running
branch to the gated branches' latency and are set by the tree builder.
Section 9 (Clock Gating and Scan) of the KCE Design Specification states
that an idle engine clocks only valid bits, pointers and the gates.
``p1_access``, the input queue entry, the host data register and the
top's counters and register port inputs are clocked beyond that. The
savings above do not count the leaf buffers that would stop with a gated
bank.

5 Not Checked
=============

Every figure is from the TT corner with estimated parasitics and the
checks-4 activity, as in the check. No change was made or simulated, so
the savings are the present power of the cells concerned, and the load
figure after such a change was not measured. The home of checks-4 is
home-3, without the delay buffer removal of trial home-v2. The macro
figures rest on the kit's example macro models.
