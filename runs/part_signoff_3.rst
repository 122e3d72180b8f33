Partition sign-off 3
====================

The closing run: ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a
clean clone at commit 9f04158, which built both levels from the committed
files and ran the partition's whole sign-off first
(``signoff run signoff/clu_part.toml -j 8 --record``). The layout is that
of Partition route 4: signals on Metal1 to Metal4, the platform's via
estimates up to routing, the kit's via resistance and per-corner scale at
extraction, and the shared slow-edge and SRAM-pin steps in the ECO (which
found nothing to buffer here). The clone's layout equals the working copy's
at the same thread count.

::

   ECO before: setup 0.043 ns, hold 0.059 ns
   ECO after: setup 0.050 ns, hold 0.059 ns
   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 30 minutes on 8 cores. The kit's extra DRC rules were left
out, as at a release; they took 86 minutes alone and passed at Partition
sign-off 2. The record check is not applicable in a recording run, and
``runs/signoff.csv`` holds the figures below, including the bench's figures
from the virus run at a 40 ns ``clk_reg``.

``make extraction-gap-clu_part`` on the working copy's identical layout
read the ECO's extraction from 0.022 ns better to 0.022 ns worse than
sign-off's at setup over the 200 worst endpoints, within the 0.05 ns margin.

=========================  ==============  ==============
figure                     Part. s/o 2     Part. s/o 3
=========================  ==============  ==============
setup, slow                +0.069 ns       +0.075 ns
hold, fast                 +0.069 ns       +0.069 ns
static drop at virus       0.163%          0.163% (1.95 mV)
power, virus               33.14 mW        33.04 mW
event interval, virus      601.7 cycles    604.2 cycles
mutants, all and control   90% and 80%     93% and 80%
coverage, lines/branches   99.66/99.60%    99.66/99.60%
clock skew                 --              0.340 ns
=========================  ==============  ==============

The bench's runs took 51 s together on the loaded machine, over the 40 s
that the bench aims at, after the table-rewrite check and the mutant tests
were added. Sign-off does not fail on it.
