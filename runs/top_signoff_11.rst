Top sign-off 11
===============

The closing run at commit d76ef4a: ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` on a clean clone. It built both levels from the
committed files to GDS and views, ran the partition's whole sign-off, then
the top's, the extraction gap of each level and every project check, and
passed every step in that one invocation, in 77 minutes::

   signoff-part   PASS  SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top    PASS  SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   extraction-gap-clu_part PASS  EXTRACTION GAP PASS
   extraction-gap-clu_top PASS  EXTRACTION GAP PASS
   fourstate      PASS  FOURSTATE PASS 412 core cycles watched
   scan-shift     PASS  SCAN PASS
   bist-netlist   PASS  BIST PASS
   clock-report   PASS  PASS clock clk_core at the fast corner, func mode
   flat-timing    PASS  PASS flat timing mbist fast: setup +1.9257 ns, hold +0.0624 ns
   power          PASS  PASS power ratios
   virus-report   PASS  VIRUS PASS 8 lanes changed state in every iteration, 18 SRAMs enabled on every port
   ir-maps        PASS  PASS every drop within its share of the budget

The commit differs from Top sign-off 10's layout settings only in the
ring's north and south TopMetal2 rails, 4.8 um wide in place of 5.5 (Wide
space 1). The wide-space step came into ``make signoff`` at commit 269bf6a,
after this run's commit, so it was run afterwards on this run's layout in
the same clone (``make wide-space`` at b05dc9b, which changes no stage's
inputs)::

   TM2.bR: TopMetal2 wider than 5 um needs 5 um of space over a run of more than 50 um; 105 merged shapes, 101 with a wide part, 2 spaces under 5 um over more than 50 um
   WIDE SPACE PASS clu_top: TM2.bR

The top's sign-off took 27 minutes, with a CI run and a scratch wide-space
probe on the same machine (Partition sign-off 11).

Layout
------

Global routing ended 225 tracks over its adjusted capacity after the first
pass and 354 after the repairs, as in Top sign-off 10, nearly all at the
die's south edge by the spine; detailed routing left no violation. The
floorplan scripts printed the same sizes as in Top sign-off 10::

   Floorplan: cells 584690 um2, tables 100978 um2, spine 576.48 um, die 3636.00 x 2574.18 um
   Tables: pin edges at 1749.60 and 1886.40 um, 8.08 um apart

The top's pins and supply taps, the partition copies and the tables stand
where they stood in release 1.2: the final DEF's PINS section is the same,
byte for byte, as that of release 1.2's layout built again in Wide space 1,
and so are the copies' and tables' placements. The positions that the
integration notes and the floorplan read from Top sign-off 10 hold for this
layout. The clk_reg tree took ten delay cells (``clk_reg tree: -0.082 ns short after
10 delay cells``). The ECO's first lines equal Top sign-off 10's::

   ECO before: setup -0.129 ns, hold 0.092 ns, slew and capacitance -99% and -16% below their limits, 0 fanout
   ECO after alignment: copies' latest registers against the top's latest (ns): u_part_ne +0.065, u_part_nw +0.066, u_part_se +0.066, u_part_sw +0.044
   ECO after the shift-mode port hold buffers: setup 0.121 ns, hold 0.093 ns, slew and capacitance 55% and 36% below their limits, 0 fanout

The floorplan check, run on this run's placed layouts in the clone
(``scripts/check_floorplan.py``), passed 83 of 83 items: chains of 1,726 and
1,727 flops with 162 lockup latches in the partition, 120 latches at the
top, chain ends within 33.5 and 55.5 um of their pins, a spine of 576.5 um
filled to 46.7%.

Sign-off's worst setup, +0.119 ns at the slow corner in the func and mbist
modes, runs from ``u_acc.dout_pins[89]`` into ``A_DIN[19]`` of the ping
cluster table. Over the 200 worst setup endpoints the ECO's extraction read
slack from 0.083 ns lower to 0.002 ns higher than sign-off's (worst slack
sign-off +0.1180 ns, flow +0.0851 ns), and within 0.004 ns at hold.

=============================  ==================  ==================
figure                         Top s/o 10          Top s/o 11
=============================  ==================  ==================
cells at synthesis             29,412              29,412
setup, slow                    +0.112 ns           +0.119 ns
hold, fast (every mode)        +0.059 ns           +0.059 ns
static drop at virus power     0.308% (3.69 mV)    0.308% (3.69 mV)
power, virus                   164.8 mW            164.8 mW
clock latency (sign-off)       4.24 ns             4.25 ns
mutants, all and control       90% and 90%         90% and 90%
coverage, lines and branches   99.80%, 99.42%      99.80%, 99.42%
cell area                      680,467 um2         680,485 um2
wire length (million um)       3.2429              3.2439
die                            3,636.00 x          3,636.00 x
                               2,574.18 um         2,574.18 um
global route, first / after    225 / 354           225 / 354
DRC and LVS                    clean               clean
TM2.bR (wide-space check)      2 markers           no marker
=============================  ==================  ==================

The TM2.bR figure of Top sign-off 10 is that of its commit's layout built
again in Wide space 1; the closing run of that release did not run the
check. Global routing is unchanged, and the detailed routes, cell area and
slack moved slightly.

The project's checks, on the final netlists:

=====================  ======================================================
check                  result
=====================  ======================================================
four-state             pass, 412 core cycles watched, no control output unknown
scan shift             pass, 8 chains of 4,132 or 4,133 flops, no bit wrong
BIST                   pass, 3 of 3 stuck bits caught
clock report           4.140 ns insertion at slow (1.746 fast), skew 0.675 ns
                       with SRAM clock pins (0.342 fast) and 0.429 ns over
                       registers (0.245 fast), against 6.0 and 0.7 ns
flat timing            setup +0.117 ns (func and mbist, slow), hold +0.062 ns
                       (every mode, fast)
power                  idle 8.5% of sustained (6.79 of 79.62 mW), virus 1.350
                       times (107.50 mW), standard cells at typical
virus report           8 of 8 lanes changed state in 51 of 51 iterations, 18
                       SRAMs enabled on every port
IR maps                top's own spots 3.82 mV VDD and 3.59 mV VSS, taps to a
                       copy's cells 3.66 mV at most (u_part_ne VDD, 19.1% of
                       the budget)
wide space             pass, TM2.bR, no marker (run after, as above)
=====================  ======================================================

Flat timing's worst setup, +0.1174 ns in mbist and +0.1176 ns in func mode
at the slow corner, runs from ``clu_tready`` into an entry of the sorter
(``u_sort.g_entry[3].stored[56]``).
