Top route 7
===========

Top sign-off 7 ended the top's global route 20 tracks over the adjusted
capacity after its repairs (22 after the first pass). The new partition of
Partition route 4 gives the top new views, and on them the layout of Top
sign-off 7 ended 10 over (3 after the first pass). Top route 6 had found that
the result swings by hundreds of tracks between layouts that differ by a
micron, so this round judged every change over several placements: the
placer's seed (``-random_seed``, default 1, which the flow uses) draws a new
placement from the same netlist and floorplan. Each trial ran the top from
the floorplan to global route on 4 threads, with the partition views of
Partition route 4; seed 1 on 4 threads gives the same figures as on 8.

Cause
-----

In the final congestion reports nearly every edge over its capacity was
upright, on Metal2 or Metal4, and they stood in four places:

- the gcell column at the pong table's pin edge (x = 1,872.0 to 1,879.2 um),
  which the table covers for 6.28 of its 7.2 um, so that it keeps two
  tracks; the routes to the pins at the table's south and north corners
  took three (y = 432.0 and 1,216.8 um);
- the column beside the tables' north-east corner (x = 1,886.4 to 1,893.6
  um), with a capacity of 18 tracks against 27 in the column east of it:
  the strap pair that merges the two spans' end pairs stood there, and its
  stacks had four cuts a level, since it lies within 100 um of the clock
  root; the same at the north-west corner;
- the row just above the tables' north ends, which the tables enter by
  1.2 um (capacity 11 against 15 horizontally);
- elsewhere, moving between draws: the east column beside the south-east
  partition's ingress pins (x = 2,030 to 2,073 um, y = 1,108 to 1,195 um),
  where the south partitions' links run south, and the sorter at the
  spine's south end (x = 1,742 to 1,886 um, y = 86 to 345 um).

A stack's Metal2 and Metal4 pads are 0.61 um wide for two cuts and 1.52 um
for four. Centred on a track, a two-cut pad takes that track and, within the
kit's 0.21 um spacing, both tracks beside it (three of the 0.48 um tracks);
centred between two tracks it takes two. The spine's straps stood where
their spans put them, mostly off that middle.

The accumulator's cache (``u_acc.u_cache``, about 25,700 um2 of registers)
was placed in the east column beside the pong table: between y = 500 and
1,200 um the east column held 11,000 to 13,700 um2 of cells in every 100 um
band and the west column 1,000 to 8,700. The cache writes and reads both
tables, so its links to the ping table go round the tables' ends.

Trials
------

Each entry gives the tracks over after the first pass and after the repairs,
for seeds 1 to 4 (and 5 to 8 where given). The changes accumulate from the
row marked in the first column.

=====  =====================================================  ====================================
from   change                                                 tracks over, seeds 1 to 4
=====  =====================================================  ====================================
--     none (the floorplan of Top sign-off 7)                 3/10, 13/12, 136/134, 9/20
--     pins four tracks apart at both spine ends              19/18, 19/19, 19/17, 26/287
--     Metal2 reserve 20% instead of 30%                      2/7, 5/5, 10/9, 11/20
--     placement aims at 0.9 of the routing capacity          3/3, 6/10, 88/87, 106/102
--     both of the last two                                   1/2, 21/23, 5/8, 1/5
--     tables face each other across 120 um for the cache     48/136, 258/300, 6/7, 1,909/1,909
--     the same across 160 um                                 33/36, 93/138, 588/587, 749/979
--     straps centred between tracks                          2/6, 11/14, 78/72, 101/220
A      straps between tracks, Metal2 20%                      2/4, 4/5, 9/10, 2/2
A      and placement at 0.9                                   1/2, 6/8, 19/13, 1/1
A      and Metal4 reserve 5%                                  3/3, 6/6, 10/10, 1/1
A      and placement density 0.60                             4/4, 3/3, 3/4, 88/275
--     tables' pin edges on the gcell grid                    47/39, 3/4, 11/10, 9/8
B      pin edges on the grid, with A                          10/9, 0/4, 21/15, 2/0
B      and placement at 0.9                                   8/8, 1/4, 7/7, 3/3
C      B, tables' north ends on the grid, clock root's        1/0, 0/1, 0/0, 5/5;
       reach 60 um (adopted)                                  5 to 8: 1/1, 3/4, 2/4, 1/0
C      and placement at 0.9                                   5/5, 0/4, 0/1, 3/2
C      no strap pair in front of the tables' pins             2/2, 1/1, 0/0, 4/13;
                                                              5 to 8: 0/2, 0/1, 0/4, 0/6
=====  =====================================================  ====================================

Pins four tracks apart made every draw worse, and tables that face each
other across a channel (tried before, Floorplan notes) again moved the
overflow to the south end and the east column. The placement's aim of 0.9,
the Metal4 reserve and a lower density changed the spread of the draws but
not their middle. The Metal2 reserve of 20% took the middle of the four
final figures from 16 to 8 tracks, and with the straps between tracks, which
added 0.6% to the Metal2 capacity (440,494 to 443,087 gcell tracks), to 4.5.
In the draws of C no edge at the tables' pin edges was over; what remained
stood just above the tables' north corners and, in one draw, in the west
column. Without the strap pair in front of the pins the first pass was
clean in five draws of eight, but the repairs added cells there and the
final figures were worse.

Adopted
-------

Row C: the tables' pin edges and north ends on the 7.2 um gcell grid (pin
edges at x = 1,742.4 and 1,879.2 um, 8.08 um apart, north ends at y =
1,224.0 um), each strap centred between two Metal2/Metal4 tracks with the
two straps of a pair 13 tracks (6.24 um) apart, stacks widened to four cuts
within 60 um of the clock root (was 100), and a Metal2 reserve of 20%
(``flow/top/macros.tcl``, ``pdn.tcl``, ``stack_cuts.tcl``,
``fastroute.tcl``). Over its eight draws the final overflow was 0 to 5
tracks; the default draw, which the flow uses, ends at 0 after the repairs
(1 after the first pass), on 8 threads as on 4. The other draws are not
layouts of the project; they show how far the figure moves.

Timing
------

On this layout the top's ECO ended with a worst setup slack of 0.000 ns,
and sign-off's slack check read the same in the functional mode at the slow
corner (0.981 ns at typical). The worst endpoints are four lockup latches
(``scan_lockup_top_105``, ``_92``, ``_23`` and ``_74``) that take the
partitions' ``scan_out``: a negative-level latch opens on the falling edge
of ``clk_core``, which reaches it 3.25 ns after the clock root, and
``u_part_se/scan_out[3]`` arrives 0.11 ns after that, so the latch borrows
0.23 ns of its open half period (the others meet with 0.03 to 0.15 ns).
The partition's chain 3 ends at ``u_lane0.g_cell[15].value[13]``, in the
north band, and its route to the ``scan_out[3]`` pin takes 2.5 ns through
three buffers; the view gives 4.64 ns from the partition's clock pin to
that output against 3.93 ns in Partition sign-off 7. The worst path into a
flop or an SRAM pin has +0.26 ns at the slow corner
(``u_acc.u_table_ping`` ``A_DIN[53]``), against +0.041 ns in Top sign-off 7.
A budget on the partition's ``scan_out`` that would keep it ahead of the
latch was tried and not adopted (Partition route 4).
