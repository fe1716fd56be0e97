..
   ------------------------------------------------------------------
   top-cts-1.rst
   Top clock tree balanced on the partitions' mean latency
   ------------------------------------------------------------------

===========================================
Run top-cts-1: Top Clock Tree and Balance
===========================================

The top's clock tree drives its own 4,628 registers and 94 register-bank
clock gates, and the clock pins of ``u_pipe0`` to ``u_pipe3`` and
``u_home``. Each partition's registers are clocked at the arrival at its
pin plus its own tree. The port budgets count from the mean register
arrival of each level, so the partitions' registers must be clocked close
to the top's mean. The partition views were written from the placed and
clock-tree databases of both partitions, which were then frozen for this
run.

1 First tree
============

The tree builder took each partition's clock pin as a macro sink and
balanced it by the longest clock tree path of its view (633 ps in the home,
599 ps in the pipeline). That is the partition's latest register, so the
top's registers were clocked well after the partitions' mean. The
post-tree report of the first try::

    u_home   SS: clock pin  242.2 ps, inside  506.0 ps, registers -124.0 ps from the top's mean  872.2 ps
    u_pipe0  SS: clock pin  376.7 ps, inside  356.9 ps, registers -138.6 ps from the top's mean  872.2 ps
    u_pipe2  SS: clock pin  442.1 ps, inside  356.9 ps, registers  -73.2 ps from the top's mean  872.2 ps
       0* | ... |  -277.130 |   -51918.3 |   -27488.0 |    538 | u_home/host_rsp_valid

The builder also stopped once on CTS-0118, since it found no layout for the
SLVT inverter that it picked as a dummy load.

2 Changes
=========

1. The tree stage reads run-time copies of the partition views in which
   both clock tree paths carry the partition's mean register latency. The
   view session measures that mean and writes it beside each Liberty file.
2. After the tree, a partition whose registers still come more than 12 ps
   early at SS gets a BUFx4 in front of its clock pin, one at a time.
3. Dummy loads are left out (``-dont_use_dummy_load``).

3 Results
=========

The offsets after repair are given in the following table. A positive
offset means that the partition's registers are clocked after the top's
mean. The trim added one buffer, at ``u_pipe0``.

=========  ==============  ==============  ==============  ==============
Instance   first SS (ps)   final SS (ps)   final FF (ps)   pin SS (ps)
=========  ==============  ==============  ==============  ==============
u_home     -124.0          +29.6           +72.5           242.5
u_pipe0    -138.6          +17.4           +20.3           379.4
u_pipe1    -103.4          +28.5           +51.2           390.5
u_pipe2    -73.2           +51.1           +41.9           413.1
u_pipe3    -111.3          +29.8           +34.1           391.7
top mean   872.2           718.9           438.8
=========  ==============  ==============  ==============  ==============

Slack after the tree and repair, at both corners, is given in this table.

=========  ============  ============  ===========  ============  =========
Corner     setup (ps)    hold (ps)     TNS (ps)     hold buffers  cells
=========  ============  ============  ===========  ============  =========
SS         -140.5        +10.0         -6,706.9     8,287         32,989
FF         (met)         -24.5
=========  ============  ============  ===========  ============  =========

Every remaining setup miss ends at ``u_home/host_rsp_valid``, whose view
asks for the data 424 ps before the home's clock pin. The hold miss at FF
is the same pin, whose view hold time is 272 ps. The top has no logic on
this path, which runs from the die pin straight to the home's pin, so the
fix belongs to the home.

4 Open
======

The partitions now come late by 17 to 72 ps, and the tree holds a chain of
18 delay buffers ahead of the top's register tree. The 8,287 hold buffers
are mostly on the request and fill inputs of the partitions, whose
registers come late at FF. The home's own tree (440 to 633 ps) sets the
top's latency; a shorter one in the home would shorten the chain and
remove most of those buffers. The figures rest on views from the
partitions' clock-tree databases, not their routed ones.
