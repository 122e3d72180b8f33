Partition global route 1
========================

Global routing of the partition on the first floorplan (all four macros
stacked on the west edge, the two tables back to back across the middle)
failed by far. The congestion report after 30 rounds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          131963        141002          106.85%             0 / 12 / 32618
   Metal3          424564        339527           79.97%            10 /  0 / 3514
   Metal4          387138        308920           79.80%             0 / 10 / 18353
   Total           943665        789449           83.66%            10 / 22 / 54485

Diagnosis
---------

The router counted 2,104 nets that must cross from the southern half into
the northern half, against 762 tracks across that line: the tables block
Metal1 to Metal4 over 784 of the 1,100 um width, which leaves only the
310 um strip at the ports. The lanes read each other's states through the
snapshot in every cycle, so their select logic, the snapshot and the halo
caches form one tightly wired block that the table wall cut in two. The
congestion map showed the table wall and the whole port strip overflowed,
while the lane bands along the west edge were clean. Lower layer
adjustments (Metal2 at 0.3, or none at all) left two thirds of the die over
capacity, so the die had too few tracks where they were needed, not too few
in all.

Fixes, each judged at global route
----------------------------------

1. Floorplan. Each lane's table and its queue stand side by side along the
   north and south edges (tables west, queues east next to ingress and
   egress), and the ports sit on the east edge between the two macro rows.
   The core became 1,488.48 x 1,258.74 um at the same 63%. Demand fell from
   789k to 660k tracks, since the lanes no longer detour round the tables,
   and overflow fell to 2,650.
2. The remaining overflow lay in two north-south bands in the lane logic.
   A placement density of 0.62 (from 0.70) spreads that logic, and the
   layer adjustments became 0.4 on Metal2 and 0.1 on Metal3 and Metal4, since
   these three are the only signal layers. Overflow fell to 72.
3. The last overflow sat on the TopMetal1 strap columns. Each rail-to-strap
   via stack was 4 um wide and blocked about nine Metal2 and Metal4 tracks at
   every rail under every strap. With two cuts a row the stacks free most of
   them, and overflow fell to 4 to 6 tracks over the adjusted capacity, with
   free tracks left in every one of those gcells.

A run at 55% utilisation with the new floorplan and the old adjustments
overflowed by 594, less than the 63% runs with the fixes above, so the
utilisation stays at 63%.

=============================  ===========  ===========  =============
figure                         old plan     macro rows   all fixes
=============================  ===========  ===========  =============
core (um)                      1,100x1,705  1,488x1,259  1,488x1,259
demand (tracks)                789,449      660,487      642,380
overflow (tracks)              54,485       2,650        6
WNS after global route repair  not reached  +0.02 ns     +0.09 ns
hold after repair              not reached  +0.10 ns     +0.10 ns
antenna nets after repair      not reached  1            0
area                           1,232,275    1,263,392    1,261,917
utilisation                    66%          67%          67%
=============================  ===========  ===========  =============
