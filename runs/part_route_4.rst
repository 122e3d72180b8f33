Partition route 4
=================

Partition sign-off 7 ended the partition's global route 2 tracks over the
adjusted capacity (2 gcell edges at x = 626 to 634 um, on the column of a VSS
strap), after its first pass and after its repairs. This round looked for a
setting that leaves none over on more than one placement. Every trial ran
the partition from the floorplan to global route, from the same netlist.

Cause
-----

Both edges were horizontal, on Metal3, the partition's only horizontal
signal layer, each one track over in a gcell whose capacity a strap's via
stacks had cut from 15 to 14 tracks. The partition is full everywhere: 43% of
its area asks for more than detailed routing can fill, and Metal3 is 69%
used against 48% of Metal2 and 54% of Metal4. The last rounds of the router
cleared 5, 3 and 2 tracks; it then stops of its own accord at round 26, and
a limit of 100 rounds in place of 30 gave the same result.

Trials
------

A placement draw is the placer's seed (``-random_seed``, default 1, which
the flow uses). Each entry gives the tracks over after the first pass and
after the repairs; the thread count changes the result too, so it is given.

============================================  =======  ======================================
setting                                       threads  tracks over, seeds 1 to 4 (and more)
============================================  =======  ======================================
Metal2 reserve 40% (Partition sign-off 7)     8        2/2
the same                                      4        2/2
the same, seeds 2 and 3                       3        15/13, 0/1
Metal2 reserve 30%                            8        **0/0**
the same                                      4        0/0, 4/4, 1/1, 0/0
the same                                      6        0/0 (seed 1)
30%, scan_out budget of 60% (below)           8        5/4
the same                                      4        2/0, 3/3, 0/0, 0/0
30%, Metal3 reserve 5%, scan_out budget       8        1/0, setup -0.279 ns
the same                                      4        1/0, 1/0, 0/0, 0/0, 4/3, 4/3, 1/1, 3/0
Metal2 20%, scan_out budget                   4        1/2, 8/5, 0/0, 0/1
============================================  =======  ======================================

The Metal2 reserve of 40% had been kept for the detailed router's speed, and
detailed routing takes 13 s; at 30%, as at the top, the adopted run at 8
threads ended with none over after the first pass and after the repairs, and
the ECO found nothing to fix (setup +0.203 ns, hold +0.068 ns). Other draws
of the same setting end 0 to 4 tracks over.

The scan_out budget rows come from a change to the partition's constraints
that was tried and not adopted: the partition's chain ends reach the top's
lockup latches after these open (Top route 7), and a budget of 60% of the
period for ``scan_out*`` took the worst of those paths inside the partition
from 4.78 to 4.14 ns. Every change of the constraints places the partition
anew. With the Metal3 reserve at 5% as well, global routing ended with none
over on six of nine placements, but the run at 8 threads placed a reset tree
whose repairs strung about twenty buffers on ``rst_n`` to
``u_cfg.staged_low[13]`` (a recovery check), which the ECO does not repair:
setup -0.279 ns. Neither layout was adopted.

Result
------

===============================  ====================  ====================
figure                           Partition s/o 7       this round, 8 threads
===============================  ====================  ====================
global route, first pass         2                     0
global route, after repairs      2                     0
detailed route violations        0                     0
ECO before, setup / hold         +0.162 / +0.060 ns    +0.203 / +0.068 ns
===============================  ====================  ====================

The partition of this round is the one in the closing run at commit 7a863ae
(Partition sign-off 8).
