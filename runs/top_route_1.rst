Top route 1
===========

``make gds-clu_top`` took the top from its netlist to a merged GDS against the
routed partition's views (1,499.52 x 1,270.08 um) with 6 threads, in about
3.5 minutes: placement 35 s, clock tree and repair 22 s, global route 25 s,
detailed route 32 s, ECO 40 s, final report 6 s, GDS merge 29 s. The partition
is placed four times as a block, and its GDS goes into the merge.

Shift mode after the first routes
---------------------------------

The first routes met every functional path but missed hold in shift mode,
which the flow does not time::

   RESULT shift slow setup 15.114 hold -0.818 tns 0.000 holdtns -32.667
   u_cross .../D <- u_cross .../Q                                            50 worst -0.818

In shift mode both trees run on ``scan_clk``. The ``clk_reg`` tree reaches its
registers near the south pins, while the ``clk_core`` tree runs through the
root at the spine centre and is balanced to the partitions, so the crossing's
flops saw up to 3 ns between the two sides. The ``spi_miso`` register then
also left 2 ns before the mean clock arrival (hold -0.96 ns on that port).

The fix came in three parts, each seen in a rerun:

1. Delay cells at the root of the ``clk_reg`` tree bring its mean shift-mode
   latency to that of the top's ``clk_core`` registers (3.29 ns short at the
   slow corner before, -0.12 ns after ten ``sg13g2_dlygate4sd2_1``), and hold
   is repaired in shift mode right after the tree. Balancing on the flow's
   functional clocks instead overshot by 1.1 ns in shift mode.
2. ``scan_clk`` ran unbuffered from its pin to the root, 1.3 mm, and the
   delay of that wire read 1.44 ns after the tree and 0.80 ns after global
   routing, which undid the balance. It now has a buffer at the pin and
   repeaters every 400 um or less.
3. The ECO stage judges and repairs hold in shift mode as well, to the flow's
   hold margin of 0.1 ns. With the ECO's own 0.02 ns, sign-off's timing
   checks (run alone on this layout) passed every item but one crossing path
   in shift mode at the fast corner, at -0.005 ns, since its extraction reads
   the fast corner with 12% less capacitance.

Results
-------

The final timing is on the flow's extraction (nominal RC), with each mode and
corner in a session of its own and the partition by its timing view:

=============  ============  ===========  ==========
mode, corner   setup WNS     hold WNS     TNS
=============  ============  ===========  ==========
func, slow     +0.183 ns     +0.360 ns    0
func, fast     +1.873 ns     +0.122 ns    0
shift, slow    +16.474 ns    +0.270 ns    0
shift, fast    +18.534 ns    +0.093 ns    0
mbist, slow    +0.183 ns     +0.360 ns    0
mbist, fast    +1.873 ns     +0.122 ns    0
=============  ============  ===========  ==========

The clock report over both levels (routed top with the routed partition's
netlist and wires)::

   insertion delay 3.988 ns at u_acc.dout_pins[74]$_DFFE_PP0P_/CLK (limit 6.0)
   skew 0.639 ns over registers and SRAMs, 0.427 ns over registers alone (limit 0.7)
   insertion delay 1.702 ns at u_acc.dout_pins[10]$_DFFE_PP0P_/CLK (limit 6.0)
   skew 0.259 ns over registers and SRAMs, 0.166 ns over registers alone (limit 0.7)

At the slow corner the partitions' SRAMs are reached first (3.35 ns), because
the partition moves their clock pins up its tree, and the accumulator's
registers last (3.99 ns). The scan shift simulation passed on the routed
netlists of both levels, 8 chains of 4,124 flops (one of 4,117), with no bit
wrong.

=========================================  =====================
figure                                     value
=========================================  =====================
die                                        3,559.68 x 2,627.10 um
standard cells (area)                      39,357 (669,590 um2)
clock buffers, delay cells on clk_reg      1,264, 10
repair buffers, inverters                  5,564, 3,136
partition antenna diodes                   1,678
global route overflow, after repair        40, 39 tracks
router violations                          0
signal wire, vias                          3.07 m, 341,155
static drop (estimate), VDD and VSS        10.0 mV, 9.4 mV
=========================================  =====================

Not checked here: the drop with the virus run's activity, DRC and LVS of the
merged GDS, and the antenna rule on the partitions' pins, which only the
stricter copy of the kit's deck shows. Sign-off runs the first two. The
functional timing misses that an earlier route had on the accumulator's SRAM
inputs (-0.89 ns before the ECO, +0.04 ns after it moved the hold pads) did
not come back in this placement, and the ECO found nothing to move.
