Top route 5
===========

The top's global route ended 1,149 tracks over its adjusted capacity in Top
route 4, beside the north end of the accumulator tables, with detailed routing
clean. This run looked for the cause on the same netlist and partition views,
judged each change at global route, and laid out the change that was kept.

Cause
-----

The final congestion report of Top route 4 put 839 of the 1,149 tracks in
the spine's west column (x = 1,500 to 1,750 um) at y = 1,150 to 1,350 um,
around the tables' north end at 1,232.76 um, and 168 near their south end.
Counted over the overflowing gcell edges of its first report, the nets there
were mostly ones with all their pins in the west column, then the south-west
partition's links, the accumulator cache's lines and the halo switch's
registers. The tables block Metal1 to Metal4 over 784 um
of the spine's height, so every link between the two columns goes round one
of their ends, and the west column, which holds the cache beside
``u_acc/u_table_ping``'s pins, also carries the south-west partition's links
north past the same end. The global router was still removing overflow
when it reached the flow's 30 congestion iterations.

Trials
------

Each row is one run from the floorplan to global route, on the netlist and
partition views of Top route 4. The figure is the overflow at the end of the
global route stage, after its repairs.

================================================================  ===================
change from Top route 4                                           overflow (tracks)
================================================================  ===================
none                                                              1,149
tables on the core's south edge, south pins in the west column    7,559
the same, south pins in the east column                           stopped, GRT-0232
tables 200 um above the core's south edge                         943
10 um channel, 544.80 um spine                                    174
the same, tables 200 um above the core's south edge               1,037
the same, tables 40 um lower                                      1,132
the same, tables 80 um lower                                      241
the same, tables facing each other 100 um apart                   1,819
the same, pin keep-outs of 30 um                                  270
up to 100 congestion iterations, 500.16 um spine                  1,002
up to 100 congestion iterations, 544.80 um spine                  62
the same, tables 20 um lower                                      939
the same, tables 40 um lower                                      1,104
the same, 20 um keep-outs at the tables' ends                     819
the same, tables facing each other 140 um apart                   985
the same, tables' edges on the 7.2 um global-route grid           535
================================================================  ===================

With the tables at the core's south edge the crossing moved into the south
partitions' halo pins and the column's own links, and the sorter lost its
place. Facing the tables across a channel kept the shared table nets short,
but the channel took the columns' width, and the cache still spread into the
west column. The figure swings by up to 1,000 tracks between placements that
differ only in the tables' position, so a single run judges a change only
roughly. The wider spine lowered it against 500.16 um in two of three
pairings (1,149 to 174, 1,002 to 62, but 943 to 1,037 with the tables 200 um
up), and the iteration limit in both (1,002 and 62 against 1,149 and 174).

Change
------

- The channel between the north and south partitions holds no cells, and no
  signal crosses it. It is 10 um instead of 40 (``TOP_CHANNEL``), and the
  height saved widens the spine from 500.16 to 544.80 um, the widest within
  the die goal: 3,604.32 x 2,596.86 um, 9,359,914 um2 against 9,360,000.
- Global routing runs up to 100 congestion iterations
  (``GLOBAL_ROUTE_ARGS``). It settled at 44 to 77 tracks from the 60th.
- The tables stay where they were, 60 um below the channel.

The full flow from the same netlist ended global route 62 tracks over, on 47
gcell edges::

   [INFO GRT-9010] 47 gcell edges exceed the adjusted capacity by 62 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1728.0, 1267.2) (1756.8, 1296.0) um: 126% of what detailed routing can fill; 2.8% of the die is above 100%.

Of the 62, 35 lie on a strip 30 um wide at the north-west corner of
``u_acc/u_table_ping`` (x = 1,720 to 1,750 um, y = 1,231 to 1,332 um), where
the routes that pass the tables' north end meet the west column's links
north, and on the gcells that the table's edge covers in part (3 tracks left
upright); 8 lie beside the pong table's south end. Detailed routing ended
with no violation. The overflow stands in ``signoff/pending``.

ECO
---

On this layout the ECO first ended at setup -0.412 ns, and sign-off's slack
check failed it::

   fail setup/func/slow_1p08V_125C: -0.33351 ns (at least 0), u_acc.acc_table$_DFFE_PP0P_/Q to u_acc.u_table_pong.u_macro/A_DIN[2]

The path carried two hold pads (a ``sg13g2_dlygate4sd3_1`` of 0.71 ns and a
buffer of 0.24 ns) that the ECO's second shift-mode hold repair had put on it.
The shift mode does not time functional paths, so that repair could not see
the setup slack it took. The nets of functional paths with less than
``ECO_SHIFT_PAD_GUARD`` (0.8 ns: a delay cell and the setup margin) of setup
slack are now kept from the shift-mode repairs (8,184 nets on this layout),
which pad the shift paths' own branches instead::

   ECO after the second shift-mode hold repair: setup 0.058 ns, hold 0.111 ns, slew and capacitance 26% and 35% below their limits, 0 fanout
   ECO: 429 nets to route again
   ECO: routing round 1 left 0 violations
   ECO after: setup 0.022 ns, hold 0.111 ns, slew and capacitance 26% and 34% below their limits, 0 fanout
   ECO after: shift hold 0.135 ns

Sign-off's slack and electrical checks on this layout
(``signoff run signoff/clu_top.toml --only slack,electrical``)::

   PASS  electrical   28 of 28 items passed, 243 s
   PASS  slack        66 of 66 items passed, 244 s
   figures: period_ns=6.666 setup_slack_ns=0.096096 hold_slack_ns=0.073689

Result
------

=================================  ==============  ==============
figure                             Top route 4     Top route 5
=================================  ==============  ==============
global route overflow (tracks)     1,149           62
global route wirelength (um)       4,076,847       4,036,578
setup, ECO's extraction            +0.060 ns       +0.022 ns
shift-mode hold, ECO               +0.131 ns       +0.135 ns
setup, sign-off (slow)             +0.081 ns       +0.096 ns
hold, sign-off                     +0.131 ns       +0.074 ns
router violations                  0               0
spine width                        500.16 um       544.80 um
die area                           9,351,635 um2   9,359,914 um2
cell area with macros (um2)        8,395,225       8,393,909
=================================  ==============  ==============

Each trial took 2 to 4 minutes on 5 or 7 threads; the full flow of the top,
synthesis netlist to views, took 10 minutes on 8 threads. The whole sign-off
of both levels on this layout is the closing run's.
