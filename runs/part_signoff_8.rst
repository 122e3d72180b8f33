Partition sign-off 8
====================

The partition's whole sign-off in the closing run at commit 915cd29
(``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone), which
built both levels from the committed files and signed off the partition, the
top and every project check in one invocation. Its layout is that of
Partition route 4: the floorplan, grid and netlist of Partition sign-off 7,
placed and routed again with 30% of Metal2 held back at global routing
instead of 40%. Global routing ended with no track over its adjusted
capacity after the first pass and after the repairs (2 and 2 in Partition
sign-off 7), detailed routing left no violation, and the ECO found nothing
to fix::

   ECO before: setup 0.203 ns, hold 0.068 ns, slew and capacitance 72% and 43% below their limits, 0 fanout
   ECO: nothing to fix
   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off took 638 s on 8 threads, beside a CI run of two steps on three
threads each. In a first invocation at commit 7a863ae the lock check found
no locked limits to compare with and read not applicable (28 passed); the partition's layout, figures and pictures were the same, and
the top's sign-off of that invocation was stopped for the crossing entry of
Top sign-off 8.

=========================  ==============  ==============
figure                     Part. s/o 7     Part. s/o 8
=========================  ==============  ==============
setup, slow                +0.171 ns       +0.208 ns
hold, fast                 +0.060 ns       +0.067 ns
static drop at virus       0.131% (1.57)   0.136% (1.63 mV)
power, virus               31.34 mW        31.26 mW
event interval, virus      604.2 cycles    604.2 cycles
mutants, all and control   93% and 85%     93% and 85%
coverage, lines/branches   99.66/99.60%    99.66/99.60%
clock skew                 0.330 ns        0.396 ns
mean register latency      2.03 ns         2.18 ns
cell area                  952,364 um2     948,133 um2
global route overflow      2               0
=========================  ==============  ==============

The partition's drop rose by 0.06 mV in sign-off's check; in the project's
drop maps each copy's own worst rose from 1.53 to 1.70 mV (Top sign-off 8).
Its clock tree is deeper by about 0.15 ns, so the views carry more latency:
``min_clock_tree_path`` and ``max_clock_tree_path`` at the smallest input
slew read 1.51 and 2.18 ns at the slow corner (1.42 and 1.96 before), 0.95 and
1.37 ns at typical and 0.63 and 0.90 ns at the fast corner. The chain ends moved
with the placement: ``scan_out[3]`` leaves the partition 4.64 ns after its
clock pin at the slow corner, against 3.93 ns (Top route 7). The twelve
bench runs took 16.8 s of simulation on the RTL (``rtl_simulation_s``).
