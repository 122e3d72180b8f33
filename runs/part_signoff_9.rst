Partition sign-off 9
====================

The partition's part of the closing run at commit 393c80c: ``make signoff
THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone, which built both levels
from the committed files and passed all twelve steps in 45 minutes (Top
sign-off 9 lists them). The partition has the routing settings of Partition
route 5, the stitching of Scan chains 1 and the ECO setup target of Flat
timing 2::

   signoff-part   PASS  SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Layout
------

Global routing ended one track over its adjusted capacity after the first
pass, on Metal3 at (648.0, 360.0) to (676.8, 388.8) um, and none after the
repairs; detailed routing left no violation. The floorplan check passed
its partition items: each chain's first and last flop within 36.0 um of its
pin, 163 lockup latches, chains of 1,722 and 1,723 flops. The ECO repaired
setup to its target of 0.15 ns::

   ECO before: setup 0.032 ns, hold 0.058 ns, slew and capacitance 25% and 41% below their limits, 0 fanout
   ECO after: setup 0.147 ns, hold 0.058 ns, slew and capacitance 25% and 41% below their limits, 0 fanout

Over the 200 worst setup endpoints the ECO's extraction read slack from
0.084 ns lower to 0.017 ns higher than sign-off's (worst slack sign-off
+0.1620 ns, flow +0.1474 ns), and within 0.006 ns at hold.

=============================  ==============  ==============
figure                         Part s/o 8      Part s/o 9
=============================  ==============  ==============
setup, slow                    +0.208 ns       +0.164 ns
hold, fast                     +0.067 ns       +0.057 ns
static drop at virus power     0.136%          0.120% (1.45 mV)
power, virus                   31.26 mW        31.97 mW
clock latency (sign-off)       --              2.21 ns
mutants, all and control       93% and 85%     93% and 85%
cell area                      948,133 um2     960,333 um2
core area                      1,678,310 um2   1,661,410 um2
wire length                    4.99 m          4.92 m
global route, first / after    0 / 0           1 / 0
DRC and LVS                    clean           clean
=============================  ==============  ==============

The core is 17,000 um2 smaller because the SRAMs stand up to 7.2 um inside
the core's edge and no cell stands in the strip behind them (Partition
route 5). The setup slack is the partition's own; flat timing of the die,
which reads a path inside a copy up to 0.08 ns worse, is in Top sign-off 9.
