..
   ------------------------------------------------------------------
   flat-top-5.rst
   Flat timing of top-5, pipe-5 and home-5
   ------------------------------------------------------------------

=========================================
Run flat-top-5: Flat Timing of the Chain
=========================================

``make kce_top-flat-timing`` timed the final netlists of top-5, pipe-5 and
home-5 flat, each with its own extracted parasitics, in both modes at SS
and FF (flow c424457). The worst slacks, in ps, against flat-top-3 are
given in the following table.

==============  ============  ============
Check           flat-top-3    flat-top-5
==============  ============  ============
func setup SS   -79.5         -48.6
func hold SS    -14.7         -23.1
func hold FF    -5.4          -10.5
shift hold SS   +23.2         +25.0
shift hold FF   +7.3          +6.2
==============  ============  ============

The setup miss is still one pipeline's completion head into another
pipeline's completion select copies across the column
(``u_pipe3/u_completion.g_port[0].head[0]_reg`` to
``u_pipe0/u_completion.g_port[0].g_select[0].next_copy[3]_reg``). The
hold misses are the home's ``bcast_clear[1]`` output into the top's
``pipe_bcast_clear[1]_reg``, whose clock at the top runs later than the
home's view promised, since flat timing sees the home's own clock tree
and not its mean. Neither path is in the top's own sign-off, which reads
the partitions' views.
