Partition route 5
=================

Release 1.0 (Partition route 4) ended the partition's global route with no
track over its adjusted capacity on the default placement, but other
placements of the same netlist and floorplan ended 0 to 4 tracks over. This
round read where those tracks land, removed the causes, and judged the
settings on the default draw and three others. A placement draw is the
placer's seed (``-random_seed``; the flow's default is 1). Each trial ran the
partition from the floorplan to global route; the entries give the tracks
over the adjusted capacity after the first pass and after the repairs that
follow it (first/after).

Cause
-----

Every edge over its capacity was horizontal, on Metal3, the partition's only
horizontal signal layer (Metal3 is 66% used against 38% of Metal2 and 51% of
Metal4, and 40 to 44% of the partition asks for more than detailed routing
can fill). The edges stood in three kinds of place:

- the row of gcells in front of an SRAM's pin edge: the macros sat flush with
  the core's edge, so their pin edges lay off the router's 7.2 um grid, and
  the row at each pin edge kept a sliver beside the macro; the routes to the
  pins at a queue's corner overflowed it;
- the columns of the TopMetal1 straps: a strap at the old 75.6 um pitch stood
  over a 0.48 um track, and the two-cut via pads of its stacks (0.61 um wide)
  blocked three Metal2 and Metal4 tracks a layer instead of two, which drove
  more routes onto Metal3 beside them;
- the band where the two lanes reach the snapshot, the fullest part of the
  partition, where the placer packed cells up to its full routing capacity
  and the tree and the repairs after placement then had no room.

Fixes
-----

- Each SRAM's pin edge lies on the 7.2 um gcell grid from the die's origin,
  so a macro stands up to 7.2 um inside its core edge, and the keep-out
  covers the strip behind it (``flow/part/macros.tcl``; the pin band of
  ``flow/part/pins.tcl`` gives up the same 7.2 um).
- The TopMetal1 straps are centred between two 0.48 um tracks, at a pitch
  of 75.84 um (79 pairs of tracks) from an offset of 20.40 um
  (``flow/part/pdn.tcl``).
- Routability-driven placement aims at 90% of the routing capacity instead
  of 100% (``-routability_target_rc_metric 0.9``), which leaves room for the
  tree and the repairs.
- Global routing keeps 20% of Metal2 (was 30%) and 5% of Metal3 (was 10%) in
  reserve (``flow/common/fastroute.tcl``). Metal3 carries no cell pins, and
  detailed routing still takes well under a minute with no violation.
- Global routing may take up to 100 congestion rounds instead of 30; it stops
  of its own accord after about 20.

Trials
------

The first rows come from the previous trial round, the others from this
session's runs of the committed settings (commit b83c8fd); seed 1 at 3
threads gave the same figures as the default run at 8 threads.

==============================================  =======  ====================================
setting                                         threads  tracks over, seeds 1 to 4
==============================================  =======  ====================================
release 1.0 settings, new scan stitching        3        after repairs 3, 2, 4, 1
Metal3 tracks offset by 0.21 um                 3        after repairs 10 to 26
pin edges on the grid, straps centred           3        after repairs 9, 3, 1, 3
  the same, Metal3 reserve 5%                   3        after repairs 0, 2, 0, 1
  the same, Metal2 20% and Metal3 5%            3        after repairs 1, 2, 0, 0
  the same, placement aimed at 90%              3        after repairs 1, 0, 0, 1
all of it, 100 congestion rounds (adopted)      3        **1/0, 0/0, 0/0, 1/0**
the same, default run                           8        **1/0**
adopted, density capped at 0.8 as cells swell   3        1/0, 2/0 (seeds 1 and 2)
==============================================  =======  ====================================

Offsetting the Metal3 tracks put the rails' via pads across a track and was
dropped at once. A cap of 0.8 on the density that cells may swell to
(``-routability_max_density``, 0.99 by default) was tried on two draws and
was no better, so it was not adopted.

Result
------

With the adopted settings global routing ends with no track over its
adjusted capacity, after the repairs, on the default draw and on three
others. The first pass still leaves one track over on Metal3 on two of the
four draws (the default among them), in the band between the lanes
((648.0, 360.0) to (676.8, 388.8) um on the default draw), where the
incremental routing of the repairs clears it; at that edge every track of
the real capacity is free (GRT-9010). The closing run's layout is the
default draw (Partition sign-off 9).
