Partition sign-off 4
====================

The partition's whole sign-off in the closing run at commit b379a3d
(``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone), which
built both levels from the committed files and then signed off the
partition, the top and every project check in one invocation. The partition
has not changed since Partition route 4, and its layout and figures equal
those of Partition sign-off 3::

   ECO before: setup 0.043 ns, hold 0.059 ns, slew and capacitance -5% and 7% below their limits, 0 fanout
   ECO after: setup 0.050 ns, hold 0.059 ns, slew and capacitance 72% and 43% below their limits, 0 fanout
   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 1,161 s on 8 threads, beside a CI run of two steps on three
threads each. The kit's extra DRC rules were left out, as at a release. The
extraction gap (``make extraction-gap-clu_part`` in the same run) read the
ECO's extraction from 0.022 ns better to 0.022 ns worse than sign-off's at
setup over the 200 worst endpoints, within the 0.05 ns margin.

=========================  ==============  ==============
figure                     Part. s/o 3     Part. s/o 4
=========================  ==============  ==============
setup, slow                +0.075 ns       +0.075 ns
hold, fast                 +0.069 ns       +0.069 ns
static drop at virus       0.163%          0.163% (1.95 mV)
power, virus               33.04 mW        33.04 mW
event interval, virus      604.2 cycles    604.2 cycles
mutants, all and control   93% and 80%     93% and 80%
coverage, lines/branches   99.66/99.60%    99.66/99.60%
clock skew                 0.340 ns        0.340 ns
=========================  ==============  ==============
