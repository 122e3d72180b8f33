Top sign-off 5
==============

The closing run at commit d235679: ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` on a clean clone. The top now widens the spine's
via stacks beside the large clock buffers before global routing, and its ECO
buffers the shift mode's short input paths (IR hot spots 3). The run built
both levels from the committed files to GDS and views, ran the partition's
whole sign-off (Partition sign-off 5), then the top's, the extraction gap of
each level and every project check, and passed every step in that one
invocation::

   signoff-part   PASS  SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top    PASS  SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   extraction-gap-clu_part PASS  EXTRACTION GAP PASS
   extraction-gap-clu_top PASS  EXTRACTION GAP PASS
   fourstate      PASS  FOURSTATE PASS 412 core cycles watched
   scan-shift     PASS  SCAN PASS
   bist-netlist   PASS  BIST PASS
   clock-report   PASS  PASS clock clk_core at the fast corner, func mode
   flat-timing    PASS  PASS flat timing mbist fast: setup +1.9464 ns, hold +0.0692 ns
   power          PASS  PASS power ratios
   virus-report   PASS  VIRUS PASS 8 lanes changed state in every iteration, 18 SRAMs enabled on every port
   ir-maps        PASS  PASS every drop within its share of the budget

The run took 57 minutes, with a CI run of two steps on three threads beside
it for the first 21. Placement and the clock tree are those of Top sign-off
4 (the synthesized netlist and the placed database are the same), and the
top's final DEF equals that of the trial on the same commit. The stack step
widened 4,960 vias. Global routing ended 52 tracks over the adjusted
capacity after its first pass and 323 after the repairs that follow it (296
gcell edges, none over the real capacity), which stands in
``signoff/pending``. The ECO's routing round left no violation::

   ECO after the shift-mode port hold buffers: setup 0.059 ns, hold 0.133 ns, slew and capacitance 32% and 22% below their limits, 0 fanout
   ECO after: setup 0.060 ns, hold 0.133 ns, slew and capacitance 32% and 22% below their limits, 0 fanout

The top's sign-off took 1,221 s on 8 threads. The extraction gap read the
ECO's extraction at most 0.010 ns better than sign-off's over the 200 worst
setup endpoints (0.005 ns at hold), and 0.037 ns worse on average.

=============================  ==============  ==============
figure                         Top s/o 4       Top s/o 5
=============================  ==============  ==============
setup, slow                    +0.061 ns       +0.121 ns
hold, fast (every mode)        +0.072 ns       +0.042 ns
static drop at virus power     0.350%          0.319% (3.83 mV)
power, virus                   170.0 mW        170.2 mW
scan_clk latency, shift, slow  4.58 ns         5.16 ns
clock skew, top registers      0.291 ns        0.878 ns
port register skew             0.179 ns        0.709 ns
mutants, all and control       93% and 90%     93% and 90%
coverage, lines and branches   99.79/99.55%    99.79/99.55%
cell area                      674,665 um2     679,609 um2
global route overflow          62              323
DRC and LVS                    clean           clean
=============================  ==============  ==============

The three clock rows are sign-off's figures over every mode, and the worst
of them is the shift mode, where both trees run on ``scan_clk``. The
trunk's last leg, from its third repeater to the clock root, took 1,519 um
of wire against 717 um before, because the wider stacks around the root
left it fewer Metal2 and Metal4 tracks there. The ``clk_core`` tree then
starts 0.6 ns later than the ``clk_reg`` tree in shift mode, and sign-off's
skew and port skew figures grew with it. Sign-off judges no limit on these
figures, and the shift mode's hold passes at +0.042 ns. The specification's
0.7 ns limit is on ``clk_core``, which the clock report measures across
both levels (below). The hold row is the shift mode at fast, on the input
``evt_tdata`` paths that the ECO buffers.

The project's checks, on the final netlists:

=====================  ======================================================
check                  result
=====================  ======================================================
four-state             pass, 412 core cycles watched, no control output unknown
scan shift             pass, 8 chains of 4,124 flops (one of 4,118), no bit
                       wrong
BIST                   pass, 3 of 3 stuck bits caught
clock report           4.170 ns insertion at slow (1.795 fast), skew 0.656 ns
                       with SRAM clock pins (0.347 fast) and 0.416 ns over
                       registers (0.231 fast)
flat timing            every mode passes, setup +0.072 ns (func and mbist,
                       slow), hold +0.037 ns (shift, fast) and +0.069 ns
                       (func and mbist, fast)
power                  idle 11.3% of sustained, virus 1.324 times sustained
virus report           8 lanes changed state in 51 of 51 iterations, 18 SRAMs
                       enabled on every port
IR maps                every spot within its share, taps to a copy's cells
                       4.98 mV at most (26.0% of the budget, u_part_se VDD)
=====================  ======================================================
