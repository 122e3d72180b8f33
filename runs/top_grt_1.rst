Top global route 1
==================

The first global route of ``clu_top`` (spine 420 um, the accumulator tables
back to back in the middle of the south half, grid stacks as wide as the
straps) overflowed by 11,366 tracks, most of them on the upright layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          212015         96604           45.56%             0 /  6 / 7530
   Metal3          397337        160064           40.28%             2 /  0 / 407
   Metal4          364828        179084           49.09%             0 /  2 / 3429
   Total           974180        435752           44.73%             2 /  8 / 11366

Diagnosis
---------

A map of the overflow in 50 um bins put almost all of it in the two columns
beside the tables, over the whole length of the tables, and at their ends.
The south partitions' pins face those columns, so their halo, ingress,
configuration and egress nets all run north through them to the spine centre
and the north end. The tables block Metal1 to Metal4 over 149 um of the
spine's 420, which left each column 130 um.

The accumulator's cache reads both tables (``dout_pins``) and writes both
(``cache_din``), and with the pin edges facing away from each other every such
net goes round an end of the tables. That explains the overflow at the ends.

Fixes, each judged at global route
----------------------------------

1. The rail-to-strap stacks in the spine take two cuts in a row, as in the
   partition, which gives back Metal2 and Metal4 tracks under every strap.
2. The spine is kept at 500 um or more (56% of its area in cells and tables),
   which widens each column to about 175 um.
3. The tables end 60 um below the channel between the partitions, so the
   sorter and the south pins have the spine's whole width at the south end.
4. The top keeps 0.3 of Metal2 in reserve instead of the partition's 0.4.

We also tried the tables facing each other across a 100 um channel for the
cache. It shortened the cache's paths but took the width from the columns,
and overflowed more (3,258 tracks at a 500 um spine).

==========  ===========  ========================  =======  ==========  ========
spine       tables       rail stacks               Metal2   overflow    after
                                                   reserve              repair
==========  ===========  ========================  =======  ==========  ========
420 um      mid south    as wide as the strap      0.4      11,366      12,201
420 um      mid south    two cuts                  0.4      5,949       6,384
470 um      mid south    two cuts                  0.3      1,979       2,028
500 um      mid south    two cuts                  0.4      1,962       1,923
420 um      100 um down  two cuts                  0.4      9,080       not run
470 um      100 um down  two cuts                  0.4      4,467       4,614
500 um      60 um down   two cuts                  0.4      222         194
500 um      60 um down   two cuts                  0.3      52          42
500 um      facing       two cuts                  0.3      3,258       3,472
==========  ===========  ========================  =======  ==========  ========

The last row but one was taken. The die grows from 3,476.64 to 3,556.80 um
in width. Detailed routing then finished in 1 min 55 s (6 threads) with no
violation, after the router had added 6 diodes for antenna rules.

The same settings gave different overflow in separate placements (the tables
100 um down gave more overflow than 60 um down at every spine width), so the
margin of the chosen row is not large. Overflow is counted before the repair
that follows global routing, and the remaining 42 tracks all have free tracks
in their gcells.
