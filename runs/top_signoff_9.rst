Top sign-off 9
==============

The closing run at commit 393c80c: ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` on a clean clone. It built both levels from the
committed files to GDS and views, ran the partition's whole sign-off, then
the top's, the extraction gap of each level and every project check, and
passed every step in that one invocation, in 45 minutes::

   signoff-part   PASS  SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top    PASS  SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   extraction-gap-clu_part PASS  EXTRACTION GAP PASS
   extraction-gap-clu_top PASS  EXTRACTION GAP PASS
   fourstate      PASS  FOURSTATE PASS 412 core cycles watched
   scan-shift     PASS  SCAN PASS
   bist-netlist   PASS  BIST PASS
   clock-report   PASS  PASS clock clk_core at the fast corner, func mode
   flat-timing    PASS  PASS flat timing mbist fast: setup +1.9005 ns, hold +0.0432 ns
   power          PASS  PASS power ratios
   virus-report   PASS  VIRUS PASS 8 lanes changed state in every iteration, 18 SRAMs enabled on every port
   ir-maps        PASS  PASS every drop within its share of the budget

Two earlier invocations of this round did not pass. At e8f8ec7 every step
passed but flat timing, which read a path inside a copy -0.0127 ns in the
mbist mode at the slow corner (Flat timing 2). At fa18b84 the top's
crossings check failed, because stitching had put the first stages of the
crossing's request synchroniser and of the ``clk_reg`` reset synchroniser
ahead of lockup latches (Scan chains 1); flat timing then passed.

Layout
------

The top has the clock distribution of Clock tree 1, the east column's two
cuts of Top route 8 and the stitching of Scan chains 1. Global routing ended
3 tracks over its adjusted capacity after the first pass and 7 after the
repairs (Top route 8); detailed routing left no violation. The stack step
found 1,058 rails of large clock buffers and widened 4,644 vias. The
floorplan check passed all 83 items of both levels: every chain's first and
last flop within 54.3 um of its pin, 119 lockup latches. The ECO aligned the
copies' clocks and ended four rounds just short of its setup target::

   ECO before: setup -0.247 ns, hold 0.054 ns, slew and capacitance -51% and 33% below their limits, 0 fanout
   ECO before: copies' latest registers against the top's latest (ns): u_part_ne -0.308, u_part_nw -0.302, u_part_se -0.247, u_part_sw -0.106
   ECO after round 4: setup 0.034 ns, hold 0.107 ns, slew and capacitance 56% and 28% below their limits, 0 fanout
   ECO after: copies' latest registers against the top's latest (ns): u_part_ne +0.069, u_part_nw +0.067, u_part_se +0.083, u_part_sw +0.067

No lockup latch borrows. Sign-off's worst setup, +0.035 ns at the slow
corner in the func and mbist modes, runs from ``u_part_ne``'s ``scan_out`` to
``scan_lockup_top_18`` after it, which it reaches before the latch opens
(time borrowed 0.000 ns); the copies' clocks come 0.07 ns after the top's
latest registers since Clock tree 1. Over the 200 worst setup endpoints the ECO's
extraction read slack from 0.102 ns lower to 0.002 ns higher than sign-off's
(worst slack sign-off +0.0381 ns, flow +0.0339 ns), and within 0.006 ns at
hold.

=============================  ==================  ==================
figure                         Top s/o 8           Top s/o 9
=============================  ==================  ==================
setup, slow                    0.000 ns (latch)    +0.035 ns
hold, fast (every mode)        +0.090 ns           +0.100 ns
static drop at virus power     0.287% (3.44 mV)    0.290% (3.48 mV)
power, virus                   162.6 mW            166.1 mW
clock latency (sign-off)       4.19 ns             4.22 ns
port register skew             0.315 ns            0.294 ns
mutants, all and control       93% and 90%         93% and 90%
cell area                      674,474 um2         673,255 um2
global route, first / after    1 / 0               3 / 7
DRC and LVS                    clean               clean
=============================  ==================  ==================

The project's checks, on the final netlists:

=====================  ======================================================
check                  result
=====================  ======================================================
four-state             pass, 412 core cycles watched, no control output unknown
scan shift             pass, every chain shifted without a wrong bit
BIST                   pass, 3 of 3 stuck bits caught
clock report           4.109 ns insertion at slow (1.742 fast), skew 0.597 ns
                       with SRAM clock pins (0.298 fast) and 0.328 ns over
                       registers (0.191 fast)
flat timing            every mode passes, setup +0.0453 ns (mbist, slow) and
                       +0.0478 ns (func, slow), hold +0.0432 ns (mbist, fast)
power                  idle 9.2% of sustained, virus 1.339 times sustained
                       (108.7 mW of standard-cell power at virus)
virus report           8 lanes changed state in every iteration, 18 SRAMs
                       enabled on every port
IR maps                every spot within its share; taps to a copy's cells
                       4.14 mV at most (21.6% of the budget, u_part_ne VDD)
=====================  ======================================================

Drop spots
----------

From ``make ir-maps`` at virus power, Top sign-off 8 before and this run
after:

=====================  ============  ============  ===========================================
spot                   before (mV)   after (mV)    where, after
=====================  ============  ============  ===========================================
top, VDD               3.43          3.56          clock buffer beside the tables, west column
top, VSS               3.25          3.89          the same buffer (18.6% and 20.3% of budget)
spine centre, VDD      --            3.50          ``clk_tap_north`` (the trunk's north tap)
copy's own, VDD        1.70          1.93          clock buffer beside lane 1
taps to a copy         3.85          4.14          u_part_ne VDD
=====================  ============  ============  ===========================================

The top's own spots rose by up to 0.64 mV: the trunk of Clock tree 1 puts
large tap buffers at the mean place of each region's loads, and the west
column beside the channel keeps two-cut stacks for routing (IR hot spots 3),
where the leaf buffer ``clkbuf_8_3__f__00963_`` now stands. Each copy's own
drop rose with the partition's new straps and placement. Every spot stays
within its share of the budget; these rises are listed as open.
