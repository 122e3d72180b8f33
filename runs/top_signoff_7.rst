Top sign-off 7
==============

The closing run at commit a915888: ``make signoff THREADS=8
SIGNOFF_RECORD=--record`` on a clean clone. The spine is 565.92 um wide and
its straps merged where two spans meet (Top route 6), the partition has a
VDD strap at its east edge (IR hot spots 5), and the tree builder keeps both
clock muxes single. The run built both levels from the committed files to
GDS and views, ran the partition's whole sign-off (Partition sign-off 7),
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
   flat-timing    PASS  PASS flat timing mbist fast: setup +1.9354 ns, hold +0.0601 ns
   power          PASS  PASS power ratios
   virus-report   PASS  VIRUS PASS 8 lanes changed state in every iteration, 18 SRAMs enabled on every port
   ir-maps        PASS  PASS every drop within its share of the budget

The run took 35 minutes, with a CI run of two steps on three threads beside
it for the first 13.

Run at 826872e
--------------

The same run one commit earlier, without the clock muxes kept single, passed
the partition's sign-off and failed the top's on its clocks check::

   port_skew/func/slow_1p08V_125C/clk_reg   2.4823 ns (at most 1.2), u_spi.miso_shift[13]$_DFFE_PP0P_/CLK at 4.083, mean 1.601; 15 of 194 port registers over
   port_skew/shift/slow_1p08V_125C/scan_clk 2.6209 ns (at most 1.2), u_spi.frame_shift[27]$_DFFE_PP0P_/CLK at 1.418, mean 4.039; 183 of 5426 port registers over

On that layout the tree builder made four copies of the ``clk_reg`` mux
(``CTS-0908``) to feed the far clusters of the SPI target, and
``flow/top/post_cts.tcl`` put the nine delay cells that match the
``clk_reg`` tree's shift-mode latency to the ``clk_core`` tree at the
output of the original mux only, so its registers were clocked 2.5 ns after
those of the copies. Both clock muxes are now ``dont_touch`` through the
tree (``flow/top/pre_cts.tcl``) and free again after it; the tree then has
no copy and nine delay cells, and the layout differs from the tree on. The
trial of that change passed sign-off's slack, electrical, clocks and
crossings checks, and the project's clock report, before this run. The
``make signoff`` at 826872e stopped after its checks; every other step had
passed.

Layout
------

The partition placed and routed as in Partition sign-off 7. The top's
global route ended 22 tracks over the adjusted capacity after its first pass
and 20 after the repairs (18 gcell edges, none over the real capacity),
which stands in ``signoff/pending``; detailed routing left no violation.
The stack step found 834 rails of large clock buffers and widened 4,624
vias. The ECO needed four rounds::

   ECO before: setup -0.110 ns, hold 0.091 ns, slew and capacitance 36% and 38% below their limits, 0 fanout
   ECO after the shift-mode port hold buffers: setup 0.047 ns, hold 0.107 ns, slew and capacitance 73% and 41% below their limits, 0 fanout
   ECO after: setup -0.022 ns, hold 0.123 ns, slew and capacitance 73% and 39% below their limits, 0 fanout
   ECO after round 2: setup -0.081 ns, hold 0.123 ns, slew and capacitance 73% and 32% below their limits, 0 fanout
   ECO after round 3: setup 0.038 ns, hold 0.123 ns, slew and capacitance 73% and 32% below their limits, 0 fanout
   ECO after round 4: setup 0.035 ns, hold 0.123 ns, slew and capacitance 73% and 32% below their limits, 0 fanout
   ECO after: shift hold 0.123 ns

The top's sign-off took 764 s on 8 threads. The extraction gap read the
ECO's extraction from 0.084 ns better to 0.005 ns worse than sign-off's over
the 200 worst setup endpoints (mean 0.020 ns better), within the 0.05 ns
margin at the worst endpoint (+0.034 against +0.042 ns), and within 0.005 ns
at hold.

=============================  ==============  ==============
figure                         Top s/o 6       Top s/o 7
=============================  ==============  ==============
setup, slow                    +0.079 ns       +0.041 ns
hold, fast (every mode)        +0.097 ns       +0.098 ns
static drop at virus power     0.268% (3.21)   0.279% (3.35 mV)
power, virus                   170.1 mW        162.9 mW
scan_clk latency, shift, slow  4.57 ns         4.13 ns
clock skew, top registers      0.333 ns        0.403 ns
port register skew             0.255 ns        0.175 ns
mutants, all and control       93% and 90%     93% and 90%
coverage, lines and branches   99.79/99.54%    99.79/99.54%
cell area                      673,732 um2     674,227 um2
die                            3,604.32 x      3,625.44 x
                               2,596.86 um     2,581.74 um
global route overflow          73              20
DRC and LVS                    clean           clean
=============================  ==============  ==============

The three clock rows are sign-off's figures over every mode, and the worst
of them is the shift mode, where both trees run on ``scan_clk``. The hold
row is the shift mode at fast. The setup margin is smaller than on Top
sign-off 6: the ECO ended at +0.035 ns on its own extraction, under its
0.05 ns target, after four rounds of repair and rerouting; sign-off reads
+0.041 ns.

The project's checks, on the final netlists:

=====================  ======================================================
check                  result
=====================  ======================================================
four-state             pass, 412 core cycles watched, no control output unknown
scan shift             pass, 8 chains of 4,124 flops (one of 4,118), no bit
                       wrong
BIST                   pass, 3 of 3 stuck bits caught
clock report           3.905 ns insertion at slow (1.591 fast), skew 0.622 ns
                       with SRAM clock pins (0.245 fast) and 0.311 ns over
                       registers (0.151 fast)
flat timing            every mode passes, setup +0.042 ns (func, slow,
                       ``u_rst_core.stage2`` to the clock gate of
                       ``u_part_se``'s BIST), hold +0.060 ns (fast, every mode)
power                  idle 9.1% of sustained, virus 1.347 times sustained
                       (105.6 against 78.4 mW of standard-cell power)
virus report           8 lanes changed state in 51 of 51 iterations, 18 SRAMs
                       enabled on every port
IR maps                every spot within its share, taps to a copy's cells
                       3.68 mV at most (19.2% of the budget, u_part_ne and
                       u_part_se VDD)
=====================  ======================================================

The before and after of every drop spot is in IR hot spots 5.
