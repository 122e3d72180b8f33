Partition sign-off 11
=====================

The partition's part of the closing run at commit d76ef4a: ``make signoff
THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone, which built both levels
from the committed files and passed all twelve steps in 77 minutes (Top
sign-off 11 lists them). The partition's RTL, constraints and layout
settings are those of Partition sign-off 10; the commit changes only the
top's supply ring::

   signoff-part   PASS  SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The locked limits stood beside the clone, and the lock check passed (2 of 2
items). A CI run (CI_JOBS = 2, THREADS = 3) and a scratch check of the
Metal2 to Metal5 wide-space rules on this run's partition GDS (Wide space 1)
ran on the same machine during this sign-off, which took 30 minutes.

Layout
------

Every figure below equals Partition sign-off 10's to the digits shown.
Global routing ended one track over its adjusted capacity after the first
pass and one after the repairs (``Total ... 1 / 0 / 1``), on Metal3;
detailed routing left no violation. Over the 200 worst setup endpoints the
ECO's extraction read slack from 0.049 ns lower to 0.010 ns higher than
sign-off's (worst slack sign-off +0.1601 ns, flow +0.1620 ns), and within
0.007 ns at hold.

=============================  ==============  ==============
figure                         Part s/o 10     Part s/o 11
=============================  ==============  ==============
cells at synthesis             47,237          47,237
setup, slow                    +0.161 ns       +0.161 ns
hold, fast                     +0.063 ns       +0.063 ns
static drop at virus power     0.119% (1.43    0.119% (1.43
                               mV)             mV)
power, virus                   31.58 mW        31.58 mW
clock latency (sign-off)       2.13 ns         2.13 ns
mutants, all and control       93% and 80%     93% and 80%
coverage, lines and branches   99.69%, 99.64%  99.69%, 99.64%
cell area                      957,519 um2     957,519 um2
die                            1,499.52 x      1,499.52 x
                               1,266.30 um     1,266.30 um
global route, first / after    1 / 1           1 / 1
DRC and LVS                    clean           clean
bench, simulation (s)          37.9            52.4
=============================  ==============  ==============

The twelve runs took 52.4 s of simulation together (sign-off's
``rtl_simulation_s``; 51.6 s at the top's), and sign-off's bench check 102 s
with the bench's build. The bench and the RTL are those of Partition
sign-off 10, where they took 37.9 s; this run shared the machine with the
CI run, and no run of the bench alone was timed here.
