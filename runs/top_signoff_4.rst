Top sign-off 4
==============

The closing run at commit b379a3d: ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` on a clean clone. It built both levels from the
committed files to GDS and views, with the top's ECO balancing the
partitions' clock pins (Top sign-off 3), ran the partition's whole sign-off
(Partition sign-off 4), then the top's, the extraction gap of each level and
every project check, and passed every step in that one invocation::

   signoff-part   PASS  SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top    PASS  SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   extraction-gap-clu_part PASS  EXTRACTION GAP PASS
   extraction-gap-clu_top PASS  EXTRACTION GAP PASS
   fourstate      PASS  FOURSTATE PASS 412 core cycles watched
   scan-shift     PASS  SCAN PASS
   bist-netlist   PASS  BIST PASS
   clock-report   PASS  PASS clock clk_core at the fast corner, func mode
   flat-timing    PASS  PASS flat timing mbist fast: setup +1.9436 ns, hold +0.0692 ns
   power          PASS  PASS power ratios
   virus-report   PASS  VIRUS PASS 8 lanes changed state in every iteration, 18 SRAMs enabled on every port
   ir-maps        PASS  PASS every drop within its share of the budget

The run took 51 minutes. The top's layout is that of Top route 5 with the
ECO of Top sign-off 3, and equals the working copy's at the same thread
count (the same final DEF). Its global route ended 62 tracks over the
adjusted capacity, which stands in ``signoff/pending``. The top's sign-off
took 1,199 s on 8 threads, with the kit's extra DRC rules left out as at a
release. The extraction gap read the ECO's extraction at most 0.009 ns better
than sign-off's over the 200 worst setup endpoints (0.004 ns at hold), and
0.025 ns worse on average.

=============================  ==============  ==============
figure                         Top s/o 3       Top s/o 4
=============================  ==============  ==============
setup, slow                    +0.096 ns       +0.061 ns
hold, fast (every mode)        +0.074 ns       +0.072 ns
static drop at virus power     0.350%          0.350% (4.20 mV)
power, virus                   170.0 mW        170.0 mW
clock latency, top registers   4.59 ns         4.58 ns
clock skew, top registers      0.306 ns        0.291 ns
mutants, all and control       93% and 90%     93% and 90%
coverage, lines and branches   99.79/99.55%    99.79/99.55%
global route overflow          62              62
DRC and LVS                    clean           clean
=============================  ==============  ==============

The project's checks, on the final netlists:

=====================  ======================================================
check                  result
=====================  ======================================================
four-state             pass, 412 core cycles watched, no control output unknown
scan shift             pass, 8 chains of 4,124 flops (one of 4,118), no bit
                       wrong
BIST                   pass, 3 of 3 stuck bits caught
clock report           4.116 ns insertion at slow (1.724 fast), skew 0.617 ns
                       with SRAM clock pins (0.269 fast) and 0.377 ns over
                       registers (0.151 fast)
flat timing            every mode passes, setup +0.072 ns (func and mbist,
                       slow), hold +0.050 ns (shift, fast) and +0.069 ns
                       (func and mbist, fast)
power                  idle 11.2% of sustained, virus 1.323 times sustained
virus report           8 lanes changed state in 51 of 51 iterations, 18 SRAMs
                       enabled on every port
IR maps                every spot within its share, taps to a copy's cells
                       4.98 mV at most (25.9% of the budget, u_part_se VDD)
=====================  ======================================================
