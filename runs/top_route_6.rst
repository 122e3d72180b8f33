Top route 6
===========

The top's global route on the layouts of Top sign-off 6 (commit 19de162)
ended 73 tracks over its adjusted capacity after the flow's repairs (52 gcell
edges; 54 tracks on 47 edges after the first pass), none of them over the
real capacity. This round looked for the cause and changed the spine's width
and its straps. Every trial placed and routed the top again from the
floorplan, from the same netlist and the same partition views.

Cause
-----

The tightest area of the first pass was (1,713.6, 1,310.4) to (1,742.4,
1,339.2) um, 125% of what detailed routing can fill, just north of the
accumulator tables' north-west corner, and most of the overflow was
horizontal on Metal3 in a strip 20 um wide above that corner. The rest was
vertical near the tables' south-east end (x 1,850 to 2,050, y 400 to 450).

The tables stand back to back at the spine's centre and block Metal1 to
Metal4 over 784 um of its height, so every link between the spine's two
columns passes round one of their ends. Counted on the routed layout, 689
nets have pins on both sides of the tables, and 178 of them have every pin
beside the tables, so they detour: 127 between the top's own cells (42 of
them at registers of the halo switch, 19 of the accumulator, 63 between
gates alone), 23 on the halo links of the south partitions, and 15 on the
configuration bus that feeds ``u_part_sw`` and ``u_part_se`` at once. The
south partitions' pins face those columns (on that layout, halo pins from
y = 441 to 876 um and configuration pins from 923 to 1,052 um). The trial with Metal5 as a signal layer
in IR hot spots 4 had 13% less wire than the same layout on Metal1 to
Metal4, which is about what these detours cost.

The spine's straps were laid out span by span between the partitions' edges
and the tables' keep-outs, with a pair 5 um inside each end of every span, so
where two spans meet at a keep-out's edge two pairs stood 20 um apart over the
whole height of the spine (1,708.6 and 1,728.6 um on the west side). Each
stack's Metal2 to Metal4 pads are 0.61 to 0.70 um wide (two cuts a level), so
a stack takes one or two tracks on each of those layers, and the two pairs
took twice that in the strip where the links round the tables' north-west
corner pass.

Trials
------

=========================================================  ===========  =============  ======================================
change                                                     first pass   after repairs  tightest area of the first pass
=========================================================  ===========  =============  ======================================
none (the layout of Top sign-off 6), 3 threads             54           73             (1,713.6, 1,310.4), 125%
the end pairs of two spans merged into one between them    641          683            (1,713.6, 1,238.4), 123%
cells at half density over the tables' ends                490          490            (1,713.6, 1,238.4), 120%
tables 80 um lower, 140 um below the channel               299          322            (1,684.8, 1,152.0), 122%
spine 565.92 um (north and south ring 5.5 um, margins      21           20             (1,857.6, 115.2), 121%
of four rows)
spine 565.92 um and the end pairs merged                   7            7              (1,857.6, 331.2), 120%
the same, tables 0.92 um further east (the pong            1,120        1,078          (1,728.0, 1,238.4), 138%
table's pin edge on the 7.2 um gcell grid)
the same, tables also 1.52 um lower (their south ends on   43           56             (1,627.2, 1,209.6), 125%
the gcell grid)
=========================================================  ===========  =============  ======================================

The half-density trial set two placement blockages of at most 50% density
over the spine's width round the tables (within 40 um of their keep-outs) at
the north end, one from the tables to the channel and one 50 um above it, and
one of 60 um at the south end. Two more runs of the unchanged layout with a
placement seed in the environment gave the first row's figures again, so the
flow's placement does not read one from there, and no draws were compared.

The global route's outcome swings by hundreds of tracks between layouts that
differ by a micron: the router stops at a round that depends on the layout,
and in the trial with the merged pairs alone it never reached the stage in
which the upper layers are routed off their tracks, which every other trial
did. With the 565.92 um spine the four layouts ended at 7, 20, 56 and 1,078
tracks, with the 544.80 um spine at 73, 322, 490 and 683. The wider spine
is adopted for its capacity, and the merged pairs because they stand where
the links pass; the tables keep their places, since the two shifted
layouts were worse.

Spine
-----

Every tap lands on the west and east sides of the ring, and the TopMetal2
straps carry the current across the die, so the ring's north and south sides
only close it. They are now 5.5 um of TopMetal2 each in place of 9, and the
north and south margins four rows (15.12 um) in place of six (22.68 um). The
die is 15.12 um lower, and the spine takes the width that this frees within
the die's goal of 9,360,000 um2: 1,179 sites, 565.92 um in place of 544.80,
so each column beside the tables is about 203 um wide in place of 192. The
die is 3,625.44 x 2,581.74 um (9,359,944 um2). The floorplan script computes
the spine from the goal (``flow/top/floorplan.tcl``), and the floorplan check
accepts a spine under 63% full only at its floor of 544.80 um or at the widest
that the goal allows.

On the layout with the wider spine and merged pairs, the remaining 7 tracks
were on 7 edges: two of them in the gcell column at the pong table's pin
edge, which the table covers for 6.28 of its 7.2 um (capacity 2, use 3), the
others one track over next to the tables' north-west corner and the clock
root. The ECO's incremental routing reported 4 tracks on 2 edges, and
detailed routing ended with no violations. The ECO ended at +0.163 ns of
setup and +0.129 ns of hold, and sign-off's slack and electrical checks
passed on the trial (``signoff run signoff/clu_top.toml --only
slack,electrical``): setup +0.203 ns, hold +0.127 ns.

On this layout the scan chain that closes with the ``clk_reg`` flops ends on
a bit of ``u_cross.hold_wdata``, and the top's ``[[crossing]]`` entry for the
last ``clk_reg`` flop of a chain names that register now; sign-off's crossing
check passed on the trial.

Closing run of this layout
--------------------------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone at
commit ac63777 gave SIGNOFF PASS on both levels (29 and 30 checks), and every
project check passed but the clock report: across both levels the skew over
registers and SRAM clock pins was 0.805 ns at the slow corner against the
0.7 ns limit (0.565 ns over registers alone), with 4.508 ns of insertion at
``u_acc.read_issued[1]``, a top register. The top's own registers spread over
0.517 ns (0.250 ns on the layout of Top sign-off 6). The late branch crosses
the tables twice: ``clkbuf_7_1_0__00963_`` in the east column drives
``clkbuf_8_0__f__00963_`` in the west column (1,724, 654 um), which drives a
leaf buffer in the east column again (1,904, 677 um), and each of those wires
goes round the tables' north end. The tree builder clusters sinks by place
and does not see that the tables block the wires between the columns.
``make release`` was started after it and stopped, and this layout was not
adopted.

The partition's change of IR hot spots 5 gave the top new views, and the top
placed against them on the same spine had a tree whose registers spread over
0.318 ns and a skew of 0.675 ns across both levels with sign-off's
parasitics (0.364 ns over registers alone). Its global route ended 7 tracks
over after the first pass and 23 after the repairs. On that layout the tree
builder copied the ``clk_reg`` mux, which sign-off's clocks check failed;
with both clock muxes kept single through the tree, the layout changed from
the tree on, and its global route ended 22 tracks over after the first pass
and 20 after the repairs. That layout is the one adopted, and Top sign-off 7
has its closing run.
