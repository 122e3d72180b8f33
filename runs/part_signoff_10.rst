Partition sign-off 10
=====================

The partition's part of the closing run at commit c38dbaf: ``make signoff
THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone, which built both levels
from the committed files and passed all twelve steps in 41 minutes (Top
sign-off 10 lists them). The partition's RTL has the repairs of RTL repairs
1, and its layout settings are those of Partition sign-off 9::

   signoff-part   PASS  SIGNOFF PASS clu_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in this run only, because the clone had
no copy of the locked limits beside it. ``make signoff-lock`` passes on the
same commit, and the release run compared the lock (Release 8).

Layout
------

Global routing ended one track over its adjusted capacity after the first
pass and one after the repairs; detailed routing left no violation. The
floorplan check (CI at e9059fd) passed its partition items: each chain's
first and last flop within 33.5 um of its pin, 162 lockup latches. Run
afterwards on this run's own placed layout, it gave the same figures, with
chains of 1,726 and 1,727 flops. The floorplan script computed the core from
the netlist's cell area (the first line of the excerpt in Top sign-off 10),
and the pin positions of Killinite-CLU integration notes, section Pins, are
read from this run's ``clu_part.lef``. The ECO found nothing to repair::

   ECO before: setup 0.162 ns, hold 0.063 ns, slew and capacitance 43% and 32% below their limits, 0 fanout

Over the 200 worst setup endpoints the ECO's extraction read slack from
0.049 ns lower to 0.010 ns higher than sign-off's (worst slack sign-off
+0.1601 ns, flow +0.1620 ns), and within 0.007 ns at hold.

=============================  ==============  ==============
figure                         Part s/o 9      Part s/o 10
=============================  ==============  ==============
cells at synthesis             47,662          47,237
setup, slow                    +0.164 ns       +0.161 ns
hold, fast                     +0.057 ns       +0.063 ns
static drop at virus power     0.120%          0.119% (1.43 mV)
power, virus                   31.97 mW        31.58 mW
clock latency (sign-off)       2.21 ns         2.13 ns
mutants, all and control       93% and 85%     93% and 80%
coverage, lines and branches   99.66%, 99.60%  99.69%, 99.64%
cell area                      960,333 um2     957,519 um2
die                            1,499.52 x      1,499.52 x
                               1,270.08 um     1,266.30 um
global route, first / after    1 / 0           1 / 1
DRC and LVS                    clean           clean
=============================  ==============  ==============

The die is 3.8 um lower because the cell area fell with the synthesis of
the repaired RTL, and the floorplan sizes the core from it. The remaining
global-route track is on Metal3, and detailed routing is clean.
