Top route 3
===========

The top was laid out again with the kit's via resistance and per-corner
extraction (Extraction gap 1), Metal5 as a signal layer, the distributor's
two-cycle start (commit efac30f) and the views of Partition route 3. The
whole flow, synthesis to GDS and views, took 3 minutes 19 seconds on 8
threads, where Top route 2 had spent 25 minutes in the ECO's two routing calls.

Global route overflow
---------------------

Top route 2 ended global routing 3,034 tracks over the adjusted capacity,
at the spine's south end. The congestion report of that run, binned by
50 um, had two hot zones: the east column of the spine at y = 400 to 550 um,
just south of the accumulator tables' south end, and the west column at
y = 1,050 to 1,300 um, beside their north end. The nets there were the
tables' data (``u_acc.dout_pins``), the sorter's entries, the cache lines
and the halo switch's ports::

   [INFO GRT-9010] 2124 gcell edges exceed the adjusted capacity by 3034 tracks
   [INFO GRT-9011] Tightest area (1828.8, 417.6) (1857.6, 446.4) um: 139%

The tables stand back to back in the spine with their pins facing away from
each other (ping west, pong east), and they block Metal1 to Metal4, the top's
only signal layers. Every route between the two sides of the spine went round
the tables' ends. The tables leave Metal5 free, and the top's grid does not
use it. We judged each change at global route, from the same netlist:

==============================================  ===================  ==========
change                                          overflow (tracks)    WNS at GRT
==============================================  ===================  ==========
kit's via resistance only                       2,611                --
placement density 0.60 instead of 0.70          5,834                --
Metal5 for signals                              6                    +0.42 ns
Metal5, half density around the spine centre    1,115                --
Metal5, Metal4 reserve 0.05                     3                    +0.17 ns
Metal5, Metal2 0.25 and Metal4 0.05             6                    --
Metal5, cells kept 7.2 um off the spine edges   6                    --
==============================================  ===================  ==========

Lower density spread the sorter into the columns beside the tables and made
it worse. Metal5 is now a signal layer at the top (``MAX_ROUTING_LAYER``).
The final run, with the new netlist and views, ended 2 tracks over, on two
gcell edges at x = 2,023 to 2,030 um, y = 1,274 and 1,476 um: the last
column of the spine, which the east partitions cover in part, just north
and south of the channel, where buffered nets run along the partitions'
edge to their pins. Both have free tracks, and detailed routing closed with
no violation. The three changes tried on that spot (a reserve, a density
band, a keep-out) each left 3 to 6 tracks elsewhere, so it stands open.

ECO
---

::

   ECO before: setup 0.245 ns, hold 0.094 ns
   ECO before: shift hold -0.183 ns
   ECO after shift-mode hold: setup 0.155 ns, hold 0.095 ns
   ECO: 657 nets to route again
   ECO: routing round 1 left 0 violations
   ECO after: setup 0.152 ns, hold 0.095 ns
   ECO after: shift hold 0.118 ns

The ECO now reads the routed top with the per-corner extraction, and its
setup margin is 0.05 ns. Only the shift-mode hold pads were needed, and one
routing call cleared every net.

Sign-off's slack and electrical checks on this layout
(``signoff run signoff/clu_top.toml --only slack,electrical``) read setup
+0.195 ns and hold +0.070 ns, so the two pending rows of Top sign-off 1
were removed.

Result
------

===============================  ==============  ==============
figure                           Top route 2     Top route 3
===============================  ==============  ==============
global route overflow (tracks)   3,034           2
global route wirelength (um)     4,175,616       3,533,038
setup, ECO's extraction          +0.119 ns       +0.152 ns
hold, ECO's extraction           +0.080 ns       +0.095 ns
shift-mode hold, ECO             +0.104 ns       +0.118 ns
setup, sign-off (slow)           -0.0013 ns      +0.195 ns
hold, sign-off                   +0.042 ns       +0.070 ns
ECO routing calls                2               1
threads                          4               8
router violations                0               0
flow time to GDS                 about 45 min    3.3 min
===============================  ==============  ==============

Cell area is 8,382,631 um2 with the partitions and tables (93% of the core)
in a die of 9,351,635 um2, within the locked goal of 9,360,000 um2.

Withdrawn
---------

The specification keeps signals on Metal1 to Metal4 at both levels, and the
partition's whole sign-off on its Metal5 layout (Partition route 3) failed
its routing check on it::

   fail top_layer: 7801 nets above Metal4: _000004_ on Metal5 at 15.840 89.040 um, ...

Metal5 was taken out of the signal layers again at both levels (Top
route 4). The overflow beside the tables stands, with its cause as found
above.
