..
   ------------------------------------------------------------------
   top-groute-3.rst
   Top global route with setup margin and a second hold round
   ------------------------------------------------------------------

==================================================
Run top-groute-3: Setup Margin and Hold Round Two
==================================================

Top-5 left its global route at -27.6 ps of setup at SS and -10.6 ps of
hold at FF, although setup repair had ended at +0.2 ps and hold repair at
+5.0 ps in the same stage. Hold repair took the setup slack that setup
repair had left, and legalising the hold buffers moved registers and
their clock wires after both repairs. Sign-off then read -27.1 ps of setup
on the completion valids of ``u_pipe3`` into the dispatch slot counters,
and -12.4 ps of hold on scan inputs between gated leaves of the order
queues.

The stage (``flow/kce_top/groute.tcl``, working tree after 56b76de) now
repairs setup to a 15 ps margin, keeps 10 ps of setup in every hold repair,
and repairs hold a second time on the routes left by legalisation. The
home's arcs take a further 5% of early derate in the port repair, since
its view's clock-to-output table comes from its late path (run
flat-top-5). The trial ran on the tree database and the views of top-5 at
6 threads. Its figures against top-5 are given in the following table.

=====================  ============  ==================
Figure                 top-5         top-groute-3
=====================  ============  ==================
setup at SS            -27.6 ps      +8.2 ps
hold at SS             +2.9 ps       +9.8 ps
hold at FF             -10.6 ps      +5.0 ps
setup endpoints found  165           274
cells resized          95            161
hold buffers           69 + 37       69 + 50 + 56
overflow               0             0
=====================  ============  ==================

The second round found 56 endpoints, all of them left by legalisation of
the first. The stage was not carried to detailed routing, which waits for
the partitions' new views.
