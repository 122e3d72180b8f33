Partition sign-off 7
====================

The partition's whole sign-off in the closing run at commit a915888
(``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on a clean clone), which
built both levels from the committed files and signed off the partition, the
top and every project check in one invocation. The partition now has a VDD
strap 5 um inside its core's east edge (IR hot spots 5), so its layout
differs from the floorplan on. Its ECO found nothing to fix::

   ECO before: setup 0.162 ns, hold 0.060 ns, slew and capacitance 59% and 44% below their limits, 0 fanout
   ECO: nothing to fix
   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same partition came out of a run at commit 826872e, whose top failed
(Top sign-off 7); the partition's final DEF and sign-off figures are the
same in both runs. The sign-off took 765 s on 8 threads, beside a CI run of
two steps on three threads each. Global routing ended 2 tracks over the
adjusted capacity after its first pass and after its repairs (2 gcell edges
at x = 626 to 634 um, the column of a VSS strap in the middle of the
partition, none over the real capacity), against 0 before; it stands in
``signoff/pending``. Detailed routing left no violation. The extraction gap
read the ECO's extraction from 0.041 ns better to 0.007 ns worse than
sign-off's at setup over the 200 worst endpoints (mean 0.002 ns better),
within the 0.05 ns margin, and within 0.014 ns at hold.

=========================  ==============  ==============
figure                     Part. s/o 6     Part. s/o 7
=========================  ==============  ==============
setup, slow                +0.075 ns       +0.171 ns
hold, fast                 +0.069 ns       +0.060 ns
static drop at virus       0.163%          0.131% (1.57 mV)
power, virus               33.04 mW        31.34 mW
event interval, virus      604.2 cycles    604.2 cycles
mutants, all and control   93% and 80%     93% and 85%
coverage, lines/branches   99.66/99.60%    99.66/99.60%
clock skew                 0.340 ns        0.330 ns
global route overflow      0               2
=========================  ==============  ==============

The twelve bench runs took 21.8 s of simulation on the RTL (sign-off's
``rtl_simulation_s``), and the bench check 43.7 s with the bench's build,
while the top's flow and a CI run used the other cores.
