IR hot spots 1
==============

We looked for the worst spots of the static drop at virus power with the
maps of Static drop maps 1 (``make ir-maps``), and tried one change to
clear them.

Hot spots
---------

On the Metal5 layouts of Partition route 3 and Top route 3 (typical corner,
virus power; share of the 19.2 mV that 2% at 1.25 times virus power leaves):

=========================  ====  ========  ==================  ======  ==================================
place                      rail  drop mV   x, y (um)           share   at
=========================  ====  ========  ==================  ======  ==================================
top, worst                 VDD   4.03      1647.6, 1508.7      21.0%   clock buffer beside the accumulator
top, worst                 VSS   3.68      1647.6, 1511.6      19.2%   the same buffer
spine centre               VDD   3.62      1687.7, 1213.9      18.8%   accumulator queue register
spine centre               VSS   3.31      1737.4, 1247.8      17.2%   clock leaf buffer
accumulator tables         VDD   3.58      1696.0, 1213.3      18.6%   tie cell of ``u_table_ping``
worst tap region (W2)      VDD   4.03      1647.6, 1508.7      21.0%   the top's worst spot
each partition copy        VDD   1.71      by lane 0           8.9%    clock buffer
a copy, top's part added   VDD   4.00      to 4.10             20.8%   to 21.3%
=========================  ====  ========  ==================  ======  ==================================

The clock root sits at (1783.0, 1312.1) and the halo switch's cells around
(1783.8, 1293.2), so the top's worst spots are the spine's clock buffers and
accumulator cells 100 to 200 um from them, the part of the die farthest
from the ten taps. Every copy's worst spot is the same clock buffer beside
lane 0, and its own activity moves its drop by less than 0.03 mV.

Trial: denser spine straps
--------------------------

The spine's TopMetal1 strap pairs stand at most 75.6 um apart, and the
rails between two pairs carry the spine's current to them. Halving that
pitch (at most 37.8 um, ``flow/top/pdn.tcl``) on the same netlist and
settings gave:

=========================  ========  ========
place (mV)                 before    after
=========================  ========  ========
top, worst VDD             4.03      3.48
top, worst VSS             3.68      3.19
spine centre VDD           3.62      2.98
spine centre VSS           3.31      2.96
accumulator tables VDD     3.58      3.48
=========================  ========  ========

Each strap pair joins every rail it crosses by a stack from Metal1 to
TopMetal1, which takes Metal2 to Metal4 tracks. With signals on Metal1 to
Metal4 (Top route 4), the same change took global-route overflow from 1,149
to 1,463 tracks, and the spine is the top's tightest region already. Since
every spot lies within its share of the budget, at 21% of it or less, the
straps were not adopted, and the hot spots stand as found. More cuts in the
stacks take tracks in the same way. Spreading the clock buffers near the
root was not tried.

The maps of the final layouts come from the closing sign-off run
(``make ir-maps`` is one of its steps) and are in ``doc/images/ir``.
