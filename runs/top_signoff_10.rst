Top sign-off 10
===============

The closing run at commit c38dbaf: ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` on a clean clone. It built both levels from the
committed files to GDS and views, ran the partition's whole sign-off, then
the top's, the extraction gap of each level and every project check, and
passed every step in that one invocation, in 41 minutes::

   signoff-part   PASS  SIGNOFF PASS clu_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff-top    PASS  SIGNOFF PASS clu_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   extraction-gap-clu_part PASS  EXTRACTION GAP PASS
   extraction-gap-clu_top PASS  EXTRACTION GAP PASS
   fourstate      PASS  FOURSTATE PASS 412 core cycles watched
   scan-shift     PASS  SCAN PASS
   bist-netlist   PASS  BIST PASS
   clock-report   PASS  PASS clock clk_core at the fast corner, func mode
   flat-timing    PASS  PASS flat timing mbist fast: setup +1.9124 ns, hold +0.0624 ns
   power          PASS  PASS power ratios
   virus-report   PASS  VIRUS PASS 8 lanes changed state in every iteration, 18 SRAMs enabled on every port
   ir-maps        PASS  PASS every drop within its share of the budget

The RTL has the repairs of RTL repairs 1 and the layout settings are those
of Top sign-off 9. The lock check was not applicable in this run only (see
Partition sign-off 10).

Layout
------

Global routing ended 225 tracks over its adjusted capacity after the first
pass and 354 after the repairs, nearly all at the die's south edge by the
spine (x 1,600 to 2,000 um, y 0 to 600 um), where the cluster stream, SPI
and scan pins meet; detailed routing left no violation. The stack step found
1,030 rails of large clock buffers and widened 4,156 vias. The floorplan
check (CI at e9059fd) passed all 83 items of both levels: every chain's
first and last flop within 55.5 um of its pin, 120 lockup latches at the
top. Run afterwards on this run's own placed layouts
(``scripts/check_floorplan.py`` in the clone), it passed the same 83 items
with the same figures: a spine of 576.5 um filled to 46.7%, and every scan
flop on a chain, 6,906 in the partition and 5,437 in the top (33,061 with
the four copies). The ECO aligned the copies' clocks, repaired shift-mode
hold and met its setup target::

   ECO before: setup -0.129 ns, hold 0.092 ns, slew and capacitance -99% and -16% below their limits, 0 fanout
   ECO before: copies' latest registers against the top's latest (ns): u_part_ne -0.333, u_part_nw -0.334, u_part_se -0.293, u_part_sw -0.192
   ECO after alignment: copies' latest registers against the top's latest (ns): u_part_ne +0.065, u_part_nw +0.066, u_part_se +0.066, u_part_sw +0.044
   ECO after the shift-mode port hold buffers: setup 0.121 ns, hold 0.093 ns, slew and capacitance 55% and 36% below their limits, 0 fanout

The floorplan scripts printed the sizes that they computed from the
netlists (the partition's, then the top's)::

   Floorplan: cells 887822 um2, macros 293512 um2, core 1489.92 x 1258.74 um, die 1499.52 x 1266.30 um
   Floorplan: cells 584690 um2, tables 100978 um2, spine 576.48 um, die 3636.00 x 2574.18 um
   Tables: pin edges at 1749.60 and 1886.40 um, 8.08 um apart

The outline, the supply taps and the pin positions in Killinite-CLU
integration notes (Pins, Power) and the die, copy and table positions in
Killinite-CLU floorplan, clocking and power (Die, Spine, Taps) are read
from this run's views (``clu_top.lef``, ``clu_part.lef``) and placed DEF.
The clk_reg tree took ten delay cells (``clk_reg tree: -0.082 ns short after
10 delay cells``, 2.615 ns short before them).

Sign-off's worst setup, +0.112 ns at the slow corner in the func and mbist
modes, runs from ``u_acc.dout_pins[0]`` into ``A_DIN`` of the ping cluster
table, through the cache's sum; the path from a partition's ``scan_out`` to
its lockup latch now has +0.165 ns. Over the 200 worst setup endpoints the
ECO's extraction read slack from 0.083 ns lower to 0.002 ns higher than
sign-off's (worst slack sign-off +0.1112 ns, flow +0.0563 ns), and within
0.004 ns at hold.

=============================  ==================  ==================
figure                         Top s/o 9           Top s/o 10
=============================  ==================  ==================
cells at synthesis             29,331              29,412
setup, slow                    +0.035 ns           +0.112 ns
hold, fast (every mode)        +0.100 ns           +0.059 ns
static drop at virus power     0.290% (3.48 mV)    0.308% (3.69 mV)
power, virus                   166.1 mW            164.8 mW
clock latency (sign-off)       4.22 ns             4.24 ns
mutants, all and control       93% and 90%         90% and 90%
coverage, lines and branches   99.79%, 99.54%      99.80%, 99.42%
cell area                      673,255 um2         680,467 um2
die                            3,625.44 x          3,636.00 x
                               2,581.74 um         2,574.18 um
global route, first / after    3 / 7               225 / 354
DRC and LVS                    clean               clean
=============================  ==================  ==================

The project's checks, on the final netlists:

=====================  ======================================================
check                  result
=====================  ======================================================
four-state             pass, 412 core cycles watched, no control output unknown
scan shift             pass, 8 chains of 4,132 or 4,133 flops, no bit wrong
BIST                   pass, 3 of 3 stuck bits caught
clock report           4.141 ns insertion at slow (1.747 fast), skew 0.677 ns
                       with SRAM clock pins (0.343 fast) and 0.431 ns over
                       registers (0.246 fast), against 6.0 and 0.7 ns
flat timing            setup +0.111 ns (func and mbist, slow), hold +0.062 ns
                       (every mode, fast)
power                  idle 8.5% of sustained (6.77 of 79.59 mW), virus 1.350
                       times (107.47 mW), standard cells at typical
virus report           8 of 8 lanes changed state in 51 of 51 iterations, 18
                       SRAMs enabled on every port
IR maps                top's own spots 3.82 mV VDD and 3.59 mV VSS, taps to a
                       copy's cells 3.66 mV at most (u_part_ne VDD, 19.1% of
                       the budget)
=====================  ======================================================

The skew with SRAM clock pins rose from 0.597 to 0.677 ns, 0.023 ns inside
the limit, and the skew over registers from 0.328 to 0.431 ns; the tree is
built by the same settings on the new placement. The global-route overflow
is the top's open item (RTL repairs 1 and Top route 8); the repairs of this
release changed no layout setting.
