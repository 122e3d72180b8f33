IR hot spots 3
==============

The third try at the top's hot spots. This time we first measured what
makes up the drop at a hot spot, on the closing layout of Top sign-off 4,
and then changed the part that a layout change can reach without moving a
cell: the cuts in the spine's via stacks.

Method
------

Every figure below is from the project's drop maps (``scripts/ir_maps``,
the solver and the virus activity of ``make ir-maps``, with the technology
LEF's layer values) unless a row says otherwise. For the trials, the
top's grid was taken off the closing run's final database and built again
by the committed ``flow/top/pdn.tcl`` and ``flow/top/taps.tcl``, which
gives exactly the closing run's maps, and then changed. Each change in the
spine's stacks was also applied to the closing run's clock-tree database
(``4_cts.odb``, the same placement) and routed globally by the flow with 3
or 4 threads, since the stacks take Metal2 to Metal4 tracks.

What the drop is made of
------------------------

With the resistance of one group of layers cut to a hundredth:

======================================  ===========  ===========  ============  ===========
layers at a hundredth                   top VDD mV   top VSS mV   centre VDD    copy pins
======================================  ===========  ===========  ============  ===========
none (closing layout)                   4.20         3.95         3.45          2.43 to 2.64
TopMetal1, TopMetal2 and their vias     1.61         1.40         0.86          0.02 to 0.03
TopMetal1 alone                         2.57         2.33         1.79          0.90
TopMetal2 alone                         2.53         2.19         1.63          0.88 to 0.91
TopVia2 alone                           3.71         3.48         2.95          1.96 to 2.13
TopVia1 alone                           4.14         3.90         3.42          2.43 to 2.64
Via1 to Via4                            2.92         2.81         2.77          2.43 to 2.64
Metal1                                  3.73         3.68         3.21          2.43 to 2.64
Metal2 to Metal5                        4.19         3.94         3.44          2.43 to 2.64
======================================  ===========  ===========  ============  ===========

About 2.6 mV of the top's worst 4.2 mV, and all of the copies' pins' 2.4 to
2.6 mV, build up in the ring and the TopMetal2 straps between the taps and
the spine. That part is set by the supply plan: the TopMetal2 straps are 20
um of every 50 for each rail, with the 5 um gaps that the kit's wide-metal
rule TM2.bR asks of lines wider than 5 um, and the ring fills the 30 um at
the west and east edges. Straps of 23 um (not legal) lowered the worst spot
by 0.19 mV, and taps 80 um long in place of 20 by 0.39 mV, which changes
the supply plan and was not adopted. The rest, about 1.3 mV, is in the
stacks' Via1 to Via4 (two cuts a level at 20 ohm a cut) and 0.5 mV in the
Metal1 rails.

Trials in the stacks
--------------------

==========================================================  ======  ======  ===========  ===========  ========
stacks changed                                              top     top     centre       tables       overflow
                                                            VDD     VSS     VDD / VSS    VDD / VSS
==========================================================  ======  ======  ===========  ===========  ========
none (closing layout, 8 threads)                            4.20    3.95    3.45 / 3.41  4.13 / 3.75  62
all 7,020 spine stacks, four cuts a level                   3.59    3.39    3.14 / 3.03  3.50 / 3.24  476
all, a second row of cuts on Via2 to Via4                   3.74    3.52    3.22 / 3.12  3.66 / 3.37  213
beside sg13g2_buf_8 and buf_16 clock buffers, within 60 um  3.67    3.72    3.42 / 3.41  3.55 / 3.59  201
the same and sg13g2_buf_4                                   3.59    3.45    3.20 / 3.31  3.51 / 3.27  293
beside sg13g2_buf_16 alone                                  4.18    3.95    3.45 / 3.41  3.82 / 3.75  121
buf_8 and buf_16, west column beside the channel kept       3.67    3.72    3.45 / 3.41  3.55 / 3.59  89
the same, three cuts                                        3.85    3.72    3.45 / 3.41  3.76 / 3.59  211
the same, within 40 um                                      3.79    3.72    3.45 / 3.41  3.67 / 3.59  85
the same (60 um), and within 100 um of the clock root       3.67    3.72    3.35 / 3.27  3.55 / 3.59  76
==========================================================  ======  ======  ===========  ===========  ========

Overflow is in tracks over the adjusted capacity after the flow's global
route and its repairs. It moved by more than 200 tracks between trials that
differ by a few hundred stacks, and the part that the change added lay in
the west column beside the channel, where the west partitions' links run
north and south on Metal2 and Metal4. We kept that column at two cuts and
adopted the last row (``flow/top/stack_cuts.tcl``): after the tree and
before global routing, so that placement and the tree stay as they were,
the stacks on the rails of every ``sg13g2_buf_8`` and ``sg13g2_buf_16``
clock buffer within 60 um of it, and those within 100 um of the clock root
east of the tables' west edge, take four cuts a level from Via1 to Via4,
except between the west partitions and the tables within 250 um of the
channel.

Timing on the new layout
------------------------

Routed by the flow with 8 threads (Top sign-off 5), the change widened
4,960 vias. The router's first global route ended 52 tracks over, and the
repairs that follow it took that to 323 tracks (296 gcell edges, none over
the real capacity, most of them in the west column beside the channel).
Detailed routing was clean. On the first try the ECO closed setup and hold
as before, but sign-off then found the shift mode's hold at +0.004 ns on the
input ``evt_tdata[55]`` to ``u_dist.queue[193]``, and the flat timing -0.001
ns. The shift mode's port budgets count from the register nearest the mean
``scan_clk`` arrival, the new wires moved that register, and the ECO's
shift-mode repair had left the ports untimed. The ECO now applies the SDC's
shift-mode budgets as well, and gives each input path under 0.1 ns of hold
one ``sg13g2_buf_1`` at its end where functional setup carries it (161
ends). Delay cells at those ends instead, or the shift-mode repair with the
ports timed, broke setup by 0.20 to 0.33 ns, because the ECO's session reads
the ports up to 0.2 ns worse than sign-off. With the buffers, sign-off read
hold +0.042 ns in shift mode at fast and the flat timing +0.037 ns.

The wider stacks within 100 um of the clock root sent the ``scan_clk``
trunk's last leg, from its third repeater to the root, on a detour (1,519 um
of wire against 717). In shift mode the ``clk_core`` tree now starts 0.6 ns
after the ``clk_reg`` tree, and sign-off's shift-mode latency, skew and port
skew figures rose to 5.16, 0.88 and 0.71 ns (4.58, 0.29 and 0.18 before).
Sign-off holds these figures to no limit, the shift mode's timing passes,
and ``clk_core``'s skew across both levels stays at 0.656 ns. A trial that
kept the root's stacks at two cuts, on the same placement, ended global
routing 69 tracks over, but its ECO's routing round left -0.504 ns of setup
(an accumulator table's data pin), so it was not adopted.

Before and after
----------------

Before is the closing run of Top sign-off 4 (commit b379a3d), after is the
closing run of Top sign-off 5 (commit d235679), both from ``make ir-maps``
at virus power, with the share of the 19.2 mV that 2% at 1.25 times virus
power leaves.

=====================  ====  ===============  ===============  ==============================================
spot                   rail  before mV         after mV         worst cell after
=====================  ====  ===============  ===============  ==============================================
top, worst             VDD   4.20 (21.9%)     3.71 (19.3%)     ``clkbuf_15_0_0__00950_``, (1,700.9, 963.4)
top, worst             VSS   3.95 (20.6%)     3.80 (19.8%)     ``u_acc.queue[78]``, (1,915.8, 1,141.9)
accumulator tables     VDD   4.13 (21.5%)     3.62 (18.8%)     ``u_acc.u_table_ping``
accumulator tables     VSS   3.75 (19.6%)     3.65 (19.0%)     ``u_acc.u_table_pong``
spine centre           VDD   3.45 (18.0%)     3.44 (17.9%)     ``clkbuf_0__00950_``, (1,704.2, 1,356.5)
spine centre           VSS   3.41 (17.8%)     3.35 (17.4%)     ``clkbuf_0__00950_``
tap W1                 VDD   3.74             3.39
tap W2                 VDD   4.20             3.71
tap W3                 VDD   3.77             3.32
tap E1                 VDD   4.18             3.69
tap E2                 VDD   3.56             3.23
tap W2                 VSS   3.93             3.80
tap E1                 VSS   3.95             3.73
worst copy, inside     VDD   2.33 (12.2%)     2.33 (12.2%)     ``u_part_se``, by the ingress
worst copy, from taps  VDD   4.98 (25.9%)     4.98 (26.0%)     ``u_part_se``, 2.65 at its pins
=====================  ====  ===============  ===============  ==============================================

Sign-off's own IR check on the same layouts read the top at 0.350% (4.20
mV) before and 0.319% (3.83 mV) after on VDD, and 0.296% (3.56 mV) after on
VSS.

The top's worst spot, the accumulator tables and the taps nearest them
fell by 0.4 to 0.5 mV on VDD (12%), and by 0.1 to 0.2 mV on VSS, whose worst
cell is now an accumulator register, not a clock buffer. The spine centre
did not move: its worst cell is now the clock root's first buffer,
``clkbuf_0__00950_``, which stands in the west column beside the channel,
where the stacks keep two cuts.

Not cleared
-----------

- The spine centre, whose worst cell is now the root's first buffer in the
  west column.
- Each copy's worst region is unchanged. The drop at its supply pins is
  the ring's and TopMetal2's, which the supply plan sets, and the drop
  inside would need the partition's stacks changed, its layout and views
  redone, and the top placed again on them. On the final partition of Top
  sign-off 5, four cuts a level in every one of its stacks (drop maps only,
  not routed) took ``u_part_se``'s own worst drop from 2.33 to 1.70 mV and
  its path from the taps from 4.98 to 4.34 mV.
- Global routing ends 323 tracks over its adjusted capacity, against 62
  before. Detailed routing is clean, and the figure stands in
  ``signoff/pending``. A full global route again after the repairs, on a
  trial, ended at 351.
- No spread clock buffers were tried in this round, since every change of
  placement starts the global-route and shift-hold figures afresh.
