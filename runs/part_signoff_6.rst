Partition sign-off 6
====================

The partition's whole sign-off in the closing run at commit 19de162
(``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone), which
built both levels from the committed files and signed off the partition, the
top and every project check in one invocation. The partition's ECO now calls
the rerouting procedures that it shares with the top (IR hot spots 4); it
needed one routing round, and its final DEF equals that of Partition sign-off
5::

   ECO before: setup 0.043 ns, hold 0.059 ns, slew and capacitance -5% and 7% below their limits, 0 fanout
   ECO after: setup 0.050 ns, hold 0.059 ns, slew and capacitance 72% and 43% below their limits, 0 fanout
   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off took 821 s on 8 threads, beside a CI run of two steps on three
threads each. The extraction gap read the ECO's extraction from 0.022 ns
better to 0.022 ns worse than sign-off's at setup over the 200 worst
endpoints, within the 0.05 ns margin.

=========================  ==============  ==============
figure                     Part. s/o 5     Part. s/o 6
=========================  ==============  ==============
setup, slow                +0.075 ns       +0.075 ns
hold, fast                 +0.069 ns       +0.069 ns
static drop at virus       0.163%          0.163% (1.95 mV)
power, virus               33.04 mW        33.04 mW
event interval, virus      604.2 cycles    604.2 cycles
mutants, all and control   93% and 80%     93% and 80%
coverage, lines/branches   99.66/99.60%    99.66/99.60%
=========================  ==============  ==============
