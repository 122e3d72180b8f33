Top route 8
===========

Release 1.0 (Top route 7) ended the top's global route with no track over
its adjusted capacity on the default placement, and other placements of the
same netlist 0 to 5 tracks over. This round looked for the causes where the
tracks land and judged each change on the default draw (seed 1) and seeds 2
and 3. Each trial ran the top from the floorplan to global route; entries
give the tracks over after the first pass and after the repairs that follow
it (first/after). The placements of this release differ from release 1.0's,
because the partition's views changed (Partition route 5, Flat timing 2).

Cause
-----

Nearly every edge over its capacity stood at one of the tables' north
corners, where the routes that come up the spine's columns from the south
partitions turn round the tables' north end toward the spine centre:

- at the north-west corner, the column just west of the ping table's pin
  edge (x = 1,735.2 to 1,742.4 um, 14 to 15 Metal3 tracks and 26 upright)
  and the rows above the north end (y = 1,209.6 to 1,281.6 um) between the
  west edge of the spine and the tables;
- at the north-east corner, the row above the pong table's north end
  (1,872.0 to 1,879.2 um, 14 Metal3 tracks) and the column east of its pin
  edge (1,886.4 to 1,893.6 um), whose upright capacity the four-cut stacks
  of the clock buffers round the root had cut from 27 tracks to 18.

The repairs after the first pass add buffers at the same corners and add 0
to 63 tracks more. The result swings by tens of tracks between draws, as in
Top route 6 and 7, and the detailed router closed every draw below with no
violation.

Trials
------

All with the partition of Partition route 5 but the last two rows, which
have this release's closing partition (its ECO target raised, Flat timing
2). Threads: 4, or 3 where marked; seed 1 on 4 threads gave the same layout
as on 8.

=================================================================  ========  ========  =========
setting                                                            seed 1    seed 2    seed 3
=================================================================  ========  ========  =========
release 1.0 settings (3 threads on seeds 2 and 3)                  4/24      10/39     53/66
clock trunk (Clock tree 1), tables two stages early                0/3       9/12      26/44
  the same, tables 21.6 um further south                           14/19     6/6       --
  the same, placement aimed at 90% of routing capacity             0/2       0/1       144/198
trunk, tables one stage early, copies aligned (8 threads, seed 1)  10/10     12/14     31/48
  the same, east column keeps two cuts (3 threads)                 0/0       11/10     28/79
closing settings, closing partition (8 threads, seed 1)            **5/7**   --        --
  the same, 3 threads                                              --        141/204   82/117
=================================================================  ========  ========  =========

Moving the tables one gcell row further south from the channel widened the
band above their north end, but the south end, where the sorter and the
south pins are, then overflowed on the default draw. Placement aimed at 90%
of the routing capacity, which helped the partition, cleared the default
draw and seed 2 but left seed 3 at 198. Neither was adopted. The two cuts in
the east column are adopted: they remove the cut in capacity at the
north-east corner that the default draw overflowed on, as the west column's
two cuts did in IR hot spots 3.

Result
------

Open. The closing layout, the default draw, ends global routing 5 tracks
over its adjusted capacity after the first pass and 7 after the repairs
(Top sign-off 9), against 0 in release 1.0, and other draws of the closing
settings end 117 and 204 over; detailed routing is clean on all of them. The
cause is the one the floorplan has had since Top route 4: the tables block
Metal1 to Metal4 over 784 um of the spine's middle, so every link between
the spine's columns turns round their ends, and the specification's top
signal layer is Metal4, so no layer passes over them. Three attempts of this
round (tables further south, placement aimed at 90%, two cuts in the east
column) and the clock trunk moved the figure on single draws but not across
draws.
