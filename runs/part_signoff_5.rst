Partition sign-off 5
====================

The partition's whole sign-off in the closing run at commit d235679
(``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone), which
built both levels from the committed files and signed off the partition, the
top and every project check in one invocation. The partition's flow has not
changed since Partition sign-off 4, and its final DEF equals that run's::

   ECO before: setup 0.043 ns, hold 0.059 ns, slew and capacitance -5% and 7% below their limits, 0 fanout
   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off took 1,344 s on 8 threads, beside a CI run of two steps on three
threads each for its first half. The extraction gap read the ECO's extraction
from 0.022 ns better to 0.022 ns worse than sign-off's at setup over the 200
worst endpoints, within the 0.05 ns margin.

=========================  ==============  ==============
figure                     Part. s/o 4     Part. s/o 5
=========================  ==============  ==============
setup, slow                +0.075 ns       +0.075 ns
hold, fast                 +0.069 ns       +0.069 ns
static drop at virus       0.163%          0.163% (1.95 mV)
power, virus               33.04 mW        33.04 mW
event interval, virus      604.2 cycles    604.2 cycles
mutants, all and control   93% and 80%     93% and 80%
coverage, lines/branches   99.66/99.60%    99.66/99.60%
=========================  ==============  ==============
