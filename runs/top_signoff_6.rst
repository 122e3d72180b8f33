Top sign-off 6
==============

The closing run at commit 19de162: ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` on a clean clone. The top's taps are now 80 um
long, and its ECO repairs and routes again while the new wires miss (IR hot
spots 4). The run built both levels from the committed files to GDS and
views, ran the partition's whole sign-off (Partition sign-off 6), then the
top's, the extraction gap of each level and every project check, and passed
every step in that one invocation::

   signoff-part   PASS  SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top    PASS  SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   extraction-gap-clu_part PASS  EXTRACTION GAP PASS
   extraction-gap-clu_top PASS  EXTRACTION GAP PASS
   fourstate      PASS  FOURSTATE PASS 412 core cycles watched
   scan-shift     PASS  SCAN PASS
   bist-netlist   PASS  BIST PASS
   clock-report   PASS  PASS clock clk_core at the fast corner, func mode
   flat-timing    PASS  PASS flat timing mbist fast: setup +1.9843 ns, hold +0.0692 ns
   power          PASS  PASS power ratios
   virus-report   PASS  VIRUS PASS 8 lanes changed state in every iteration, 18 SRAMs enabled on every port
   ir-maps        PASS  PASS every drop within its share of the budget

The run took 37 minutes, with a CI run of two steps on three threads beside
it for the first 13. The synthesized netlist and the placement are those of
Top sign-off 5; the flow's timing repair after the clock tree, which moves
cells off the rails that sag most in its own drop estimate, reads the taps,
so the layout differs from the clock tree on. The top's final DEF equals that
of the trial in IR hot spots 4. The stack step widened 4,960 vias. Global
routing ended 54 tracks over the adjusted capacity after its first pass and
73 after the repairs that follow it (52 gcell edges, none over the real
capacity), which stands in ``signoff/pending``. Detailed routing left no
violation. The ECO needed three rounds::

   ECO before: setup -1.243 ns, hold 0.092 ns, slew and capacitance -24% and -26% below their limits, 0 fanout
   ECO after the shift-mode port hold buffers: setup 0.088 ns, hold 0.123 ns, slew and capacitance 59% and 38% below their limits, 0 fanout
   ECO after: setup -0.263 ns, hold 0.123 ns, slew and capacitance 58% and -11% below their limits, 0 fanout
   ECO after round 2: setup -0.174 ns, hold 0.123 ns, slew and capacitance 59% and 38% below their limits, 0 fanout
   ECO after round 3: setup 0.065 ns, hold 0.123 ns, slew and capacitance 59% and 38% below their limits, 0 fanout
   ECO after: shift hold 0.133 ns

The top's sign-off took 845 s on 8 threads. The extraction gap read the
ECO's extraction at most 0.012 ns better than sign-off's over the 200 worst
setup endpoints (0.005 ns at hold), and 0.026 ns worse on average.

=============================  ==============  ==============
figure                         Top s/o 5       Top s/o 6
=============================  ==============  ==============
setup, slow                    +0.121 ns       +0.079 ns
hold, fast (every mode)        +0.042 ns       +0.097 ns
static drop at virus power     0.319%          0.268% (3.21 mV)
power, virus                   170.2 mW        170.1 mW
scan_clk latency, shift, slow  5.16 ns         4.57 ns
clock skew, top registers      0.878 ns        0.333 ns
port register skew             0.709 ns        0.255 ns
mutants, all and control       93% and 90%     93% and 90%
coverage, lines and branches   99.79/99.55%    99.79/99.54%
cell area                      679,609 um2     673,732 um2
global route overflow          323             73
DRC and LVS                    clean           clean
=============================  ==============  ==============

The three clock rows are sign-off's figures over every mode, and the worst
of them is the shift mode, where both trees run on ``scan_clk``. The
``scan_clk`` trunk's last leg is 422 um of wire again (1,519 um in Top
sign-off 5), and the shift-mode figures are back near those of Top sign-off
4 (4.58, 0.29 and 0.18 ns). The hold row is the shift mode at fast.

The project's checks, on the final netlists:

=====================  ======================================================
check                  result
=====================  ======================================================
four-state             pass, 412 core cycles watched, no control output unknown
scan shift             pass, 8 chains of 4,124 flops (one of 4,118), no bit
                       wrong
BIST                   pass, 3 of 3 stuck bits caught
clock report           4.089 ns insertion at slow (1.727 fast), skew 0.603 ns
                       with SRAM clock pins (0.267 fast) and 0.363 ns over
                       registers (0.161 fast)
flat timing            every mode passes, setup +0.024 ns (func and mbist,
                       slow, ``u_sort.kept[6]`` to ``clu_tdata[22]``), hold
                       +0.066 ns (shift, fast) and +0.069 ns (func and mbist,
                       fast)
power                  idle 11.2% of sustained, virus 1.324 times sustained
virus report           8 lanes changed state in 51 of 51 iterations, 18 SRAMs
                       enabled on every port
IR maps                every spot within its share, taps to a copy's cells
                       4.59 mV at most (23.9% of the budget, u_part_se VDD)
=====================  ======================================================

Sign-off's IR check reads the top at 0.268% (3.21 mV) on VDD against 0.319%
(3.83 mV) on Top sign-off 5. The drop maps of ``make ir-maps`` read the
top's worst at 3.31 mV on VDD and 3.40 mV on VSS; the before and after of
every spot is in IR hot spots 4.
