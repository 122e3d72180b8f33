Partition clock tree 1
======================

The first clock tree run took the placed partition with its scan chains
stitched (four chains, 150 lockup latches) and built the tree with clusters of
8, a buffer distance of 100 um and a skew bound of 0.2 ns, then read the SDC
again with the tree built and repaired setup and hold.

Before
------

The tree builder raised the buffer distance to 151 um and built 19 levels
with 2,186 buffers. Insertion delay at the slow corner was 2.36 to 2.59 ns
with 235 ps of skew. After repair the worst slack was -1.27 ns, with a total
of -198 ns over 506 ends. The worst path did not start at a register::

   Startpoint: part_id[0] (input port clocked by clk_core)
   Endpoint: u_lane1.compare_key[75]$_DFF_P_
   Path Group: path delay
                               0.000    2.762 ^ input external delay
                                        7.599   data arrival time
                               6.666    6.666   max_delay
                              -0.340    6.326   library setup time
                                       -1.273   slack (VIOLATED)

``part_id`` is bounded by ``set_max_delay -ignore_clock_latency`` of one
period, which counts from time zero, but its input delay was set at the
mean clock arrival of the registers. With the tree built that reference
moved to 2.76 ns, so the whole insertion delay was charged to a path that
has none. Repair aimed at these ends and, judging the target out of reach,
took fewer steps on the register paths too.

Fix
---

The static inputs (``part_id``, and ``bist_mode`` in the flow's mode) take
their input delay of 0 on the clock itself. With the SDC alone changed, the
same tree repaired to +0.02 ns with no failing end and hold at +0.10 ns.

A second pass on the tree looked at its depth. Raising the buffer distance
to 400 um cut the tree to 18 levels and the insertion delay to 1.67 to
1.87 ns (196 ps of skew) with the same repair result, so 400 um was carried
into the next run. The clock gates stand 1.1 to 1.7 ns up the tree from their
registers, so the gated enables lose that time. Repair closed them.

=========================  ================  ================
figure                     before            after
=========================  ================  ================
insertion delay (slow)     2.36 to 2.59 ns   1.67 to 1.87 ns
skew (tree builder)        235 ps            196 ps
WNS after repair           -1.27 ns          +0.02 ns
TNS after repair           -198 ns           0
hold after repair          +0.08 ns          +0.10 ns
area                       1,244,253 um2     1,232,275 um2
=========================  ================  ================

The tree's own skew is above the bound of 0.2 ns at 235 ps. The tree builder
keeps part of the bound for routing and reports the rest as passing.
