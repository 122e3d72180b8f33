Top clock tree 1
================

The top's tree starts at the clock mux ``u_clk_core_mux`` (the root), which the
macro placement fixes at the spine centre, level with the channel. The trunk
from the ``clk_core`` pin at the north end is buffered by the tree builder.
The four partitions' clock pins carry their internal latency in the timing
view (``max_clock_tree_path`` 1.65 to 2.15 ns at the slow corner, by input
slew), and the tree builder balances the top's leaves against it.

Trees compared
--------------

We built trees on the same placement and read them before repair, at the slow
corner with wires estimated from the placement:

=============================================  ================  ======  ==========================
buffer distance and cells                      latency (tool)    levels  note
=============================================  ================  ======  ==========================
flow default (100 um, taken as 151), any cell  1.63 to 3.40 ns   39      1,976 buffers
300 um, sg13g2_buf_4, _8, _16                  1.89 to 3.75 ns   25      partition pins at 2.0 ns
500 um, sg13g2_buf_4, _8, _16                  1.43 to 3.27 ns   19      taken
=============================================  ================  ======  ==========================

The tool's latency counts the partitions' clock pins without their internal
latency, so its spread is no skew. The flat clock report of the third tree,
with the routed partition's netlist and wires, gave::

   clu_top      flop      5219    3.326    3.463    0.138
   clu_top      sram         2    3.165    3.222    0.057
   u_part_sw    flop      6889    3.043    3.279    0.236
   u_part_se    flop      6889    3.204    3.440    0.236
   insertion delay 3.463 ns at u_acc.u_cache.g_line[1].stored_sums[29]$_DFF_PP0_/CLK (limit 6.0)
   skew 0.543 ns over registers and SRAMs, 0.421 ns over registers alone (limit 0.7)

The top's flops sit at the late end of the partitions' spread and the
accumulator tables about 0.2 ns before the flops. The tree to ``u_part_se``
arrives 0.13 ns after the other three partitions' pins.

Scan enable in the flow mode
----------------------------

The first repair after the tree stopped at -1.34 ns on paths from ``scan_en``
to the SCE pins of the SPI target. In the flow mode ``scan_en`` is an input
on ``clk_core`` at the mean clock arrival, so its paths into the ``clk_reg``
flops took the crossing's bound of one core period with the whole tree
charged to them. The flow mode now leaves those paths out and gives
``scan_en`` two core periods elsewhere; sign-off's shift mode times them on
the 40 ns scan clock. The worst path after repair then ran from the core reset
synchroniser to ``u_part_sw/rst_n``, whose view asks for the reset 1.7 ns
before its clock pin.

=============================  =================  ================
figure                         flow default tree  taken tree
=============================  =================  ================
levels                         39                 19
flat insertion delay (slow)    not measured       3.46 ns
flat skew (slow)               not measured       0.54 ns
WNS after repair               -1.34 ns           -0.16 ns
=============================  =================  ================

The fast corner and the routed tree are in the record of the first route.
