Top sign-off 8
==============

The closing run at commit 915cd29: ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` on a clean clone. The top's tables, straps, stack
cuts and Metal2 reserve are those of Top route 7, and the partition is that
of Partition route 4 (Partition sign-off 8). The run built both levels from
the committed files to GDS and views, ran the partition's whole sign-off,
then the top's, the extraction gap of each level and every project check,
and passed every step in that one invocation::

   signoff-part   PASS  SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top    PASS  SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   extraction-gap-clu_part PASS  EXTRACTION GAP PASS
   extraction-gap-clu_top PASS  EXTRACTION GAP PASS
   fourstate      PASS  FOURSTATE PASS 412 core cycles watched
   scan-shift     PASS  SCAN PASS
   bist-netlist   PASS  BIST PASS
   clock-report   PASS  PASS clock clk_core at the fast corner, func mode
   flat-timing    PASS  PASS flat timing mbist fast: setup +1.6628 ns, hold +0.0666 ns
   power          PASS  PASS power ratios
   virus-report   PASS  VIRUS PASS 8 lanes changed state in every iteration, 18 SRAMs enabled on every port
   ir-maps        PASS  PASS every drop within its share of the budget

The run took 27 minutes, with CI runs of two steps on three threads each
beside it for 20 of them.

First invocation at 7a863ae
---------------------------

The same run two commits earlier built the same layouts (the DEFs of both
levels are identical) and passed every step but the top's sign-off, which
was stopped once its crossing check was known to fail: on this layout the
scan chain that closes with the ``clk_reg`` flops ends on
``u_spi.miso_shift[2]``, which drives ``scan_out[2]``, and the top's
``[[crossing]]`` entry for that port still named ``u_spi.frame_shift``. The
entry now names ``u_spi.miso_shift`` (commit 7f124a1). The partition's lock
check of that invocation found no locked limits to compare with and read
not applicable.

Layout
------

The top's global route ended 1 track over the adjusted capacity after its
first pass and none after the repairs; detailed routing left no violation.
The stack step found 606 rails of large clock buffers and widened 3,420
vias (834 and 4,624 in Top sign-off 7, with the clock root's reach of 100 um).
The ECO needed four rounds, because its setup target of 0.05 ns cannot be
met at a lockup latch that borrows (Top route 7)::

   ECO before: setup -0.279 ns, hold 0.073 ns, slew and capacitance -51% and 31% below their limits, 0 fanout
   ECO after the second shift-mode hold repair: setup -0.000 ns, hold 0.086 ns, slew and capacitance 63% and 31% below their limits, 0 fanout
   ECO after round 4: setup -0.000 ns, hold 0.126 ns, slew and capacitance 61% and 31% below their limits, 0 fanout
   ECO after: shift hold 0.136 ns

The worst setup slack is 0.000 ns in sign-off, in flat timing and in the
ECO's extraction: ``scan_lockup_top_105``, a lockup latch at
``u_part_se/scan_out[3]``, borrows 0.23 ns of its open half period in the
functional and BIST modes at the slow corner. The worst path into a flop or
an SRAM pin has +0.26 ns at the slow corner, and sign-off's setup slack at
typical is +0.981 ns. The top's sign-off took 783 s on 8 threads. The
extraction gap read the ECO's extraction from 0.100 ns better to 0.004 ns
worse than sign-off's over the 200 worst setup endpoints (mean 0.026 ns
better), with the same worst slack (0.000 ns), and within 0.005 ns at hold.

=============================  ==============  ==============
figure                         Top s/o 7       Top s/o 8
=============================  ==============  ==============
setup, slow                    +0.041 ns       0.000 ns (latch)
worst into a flop or SRAM pin  +0.041 ns       +0.26 ns
hold, fast (every mode)        +0.098 ns       +0.090 ns
static drop at virus power     0.279% (3.35)   0.287% (3.44 mV)
power, virus                   162.9 mW        162.6 mW
scan_clk latency, shift, slow  4.13 ns         4.19 ns
clock skew, top registers      0.403 ns        0.403 ns
port register skew             0.175 ns        0.315 ns
mutants, all and control       93% and 90%     93% and 90%
coverage, lines and branches   99.79/99.54%    99.79/99.54%
cell area                      674,227 um2     674,474 um2
die                            3,625.44 x      3,625.44 x
                               2,581.74 um     2,581.74 um
global route overflow          20              0
DRC and LVS                    clean           clean
=============================  ==============  ==============

The three clock rows are sign-off's figures over every mode, and the worst
of them is the shift mode, where both trees run on ``scan_clk``. The hold
row is the shift mode at fast.

The project's checks, on the final netlists:

=====================  ======================================================
check                  result
=====================  ======================================================
four-state             pass, 412 core cycles watched, no control output unknown
scan shift             pass, 8 chains of 4,124 flops (one of 4,118), no bit
                       wrong
BIST                   pass, 3 of 3 stuck bits caught
clock report           3.893 ns insertion at slow (1.634 fast), skew 0.645 ns
                       with SRAM clock pins (0.317 fast) and 0.343 ns over
                       registers (0.194 fast)
flat timing            every mode passes, setup 0.000 ns (func and mbist,
                       slow, the lockup latch above), hold +0.055 ns (shift,
                       fast) and +0.067 ns (func and mbist, fast)
power                  idle 9.2% of sustained, virus 1.341 times sustained
                       (105.2 against 78.5 mW of standard-cell power)
virus report           8 lanes changed state in 51 of 51 iterations, 18 SRAMs
                       enabled on every port
IR maps                every spot within its share, taps to a copy's cells
                       3.85 mV at most (20.0% of the budget, u_part_ne VDD)
=====================  ======================================================

Drop spots
----------

From ``make ir-maps`` at virus power, Top sign-off 7 before and this run
after, with the share of the 19.2 mV that 2% at 1.25 times virus power
leaves:

=====================  ====  ===============  ===============  ==============================================
spot                   rail  before mV        after mV         worst cell after
=====================  ====  ===============  ===============  ==============================================
worst copy, inside     VDD   1.53 (8.0%)      1.70 (8.9%)      every copy, ``u_lane0.last_cell[0]``
worst copy, inside     VSS   1.41 (7.3%)      1.63 (8.5%)      ``u_part_ne``, clock leaf buffer
worst copy, at pins    VDD   2.16             2.15             ``u_part_ne``
worst copy, from taps  VDD   3.68 (19.2%)     3.85 (20.0%)     ``u_part_ne``
top, worst             VDD   3.67 (19.1%)     3.43 (17.9%)     ``clkbuf_0__00963_``, (1,831.9, 1,478.5)
top, worst             VSS   3.54 (18.4%)     3.25 (16.9%)     ``clkbuf_2_1_0__00957_``, (1,666.3, 1,488.9)
accumulator tables     VDD   3.52 (18.3%)     3.18 (16.5%)     ``FILLER_324_3525``, (1,722.7, 1,243.6)
accumulator tables     VSS   3.49 (18.2%)     3.08 (16.0%)     ``FILLER_229_3892``, (1,898.6, 884.5)
spine centre           VDD   3.20 (16.7%)     3.22 (16.8%)     ``_37794_``, (1,714.1, 1,244.0)
spine centre           VSS   3.36 (17.5%)     3.01 (15.7%)     ``u_acc.queue[83]``, (1,715.9, 1,239.5)
tap W1                 VDD   2.81             2.85
tap W2                 VDD   3.67             3.43
tap W3                 VDD   2.90             3.05
tap E1                 VDD   3.54             2.94
tap E2                 VDD   3.04             2.89
=====================  ====  ===============  ===============  ==============================================

The top's own spots fell by 0.24 to 0.41 mV on its new placement, and the
pins near taps W2, E1 and E2 by 0.15 to 0.60 mV; the spine centre's VDD rose
by 0.02 mV and the pins near taps W1 and W3 by 0.04 and 0.15 mV, where the
clock root now widens fewer stacks (Top route 7). Each copy's
own worst rose by 0.17 to 0.22 mV with the partition's new placement
(Partition sign-off 8), and the worst path from the taps to a copy's cells
with it, from 3.68 to 3.85 mV. Sign-off's IR check reads the top at 0.287%
(3.44 mV) against 0.279% and the partition at 0.136% (1.63 mV) against
0.131%. Every spot stays within its share of the budget.
