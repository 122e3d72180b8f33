Partition sign-off 2
====================

The first whole run (Partition sign-off 1) left gate simulation failing
from random start seed 1. The bench on the RTL failed the same way from
that start, and a trace showed the cause in the top, not in the partition:
the accumulator's label map started with a count of 48 labels, because its
clock gate opened only on a contribution, and a simulation that starts with
the synchronised reset already low gives an asynchronous reset no edge. The
tables were then handed to the sorter with 48 clusters that were never
written, and the sorter waited for them.

Five more of the top's clock gates held control registers in the same way
(the accumulator's input stage, its cache lines and spill queue, the
distributor's queues and the halo switch). Each now also runs while its
reset is low, as the other control gates did. The partition's RTL and
layout did not change. The RTL bench passed all 12 runs from random starts
1 to 9 and from all ones (120 runs).

We ran ``make signoff-part THREADS=8`` twice on the same layout. The first
run passed all 44 gatesim items and failed only because the 20 pending rows
for seed 1 no longer matched a failure, so it was stopped in its DRC, the
rows were removed and the second run went to the end. It took 86 minutes,
of which the DRC with the kit's extra rules took 52.

Result
------

``SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt,
levels, goals, faults``::

   PASS  bench        15 of 15 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  electrical   28 of 28 items passed, 565 s
   PASS  slack        57 of 57 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 1425 s
   PASS  ir           2 of 2 items passed, 1462 s
   PASS  lvs          11 of 11 items passed, 1826 s
   PASS  mutants      2 of 2 items passed, 2065 s
   PASS  drc          3 of 3 items passed, 5166 s
   PASS  record       22 of 22 items passed, 0 s

==========================  ==================================
figure                      value
==========================  ==================================
setup slack (slow, func)    +0.069 ns
hold slack (fast, func)     +0.069 ns
power (virus window)        33.1 mW
IR drop                     0.163% (1.96 mV), limit 0.48%
coverage                    99.66% lines, 99.60% branches
mutants                     90% (80% in control)
synthesized cells           47,662
cell area                   953,318 um2, macros 293,512 um2
DRC markers                 0 (main and extra rules)
==========================  ==================================

Setup, hold, power, drop and area equal those of the first run. Every
figure lay within 2% of ``runs/signoff.csv``, so the file was left as it
was.
