Killinite-CLU integration notes
===============================

Killinite-CLU is delivered as one hard block, ``clu_top``, of 3,636.00 x
2,574.18 um (Top sign-off 10) on IHP SG13G2, timed at 150 MHz. It contains
four copies of the hardened partition ``clu_part`` (1,499.52 x 1,266.30 um,
Partition sign-off 10), two on each side of a 576.48 um spine, and 18 SRAMs.
The chip connects to it through an event stream in and a cluster stream out
(64-bit AXI4-Stream), an SPI target for configuration, the test pins and
five supply taps for each rail. Ports, registers and protocols are in
Killinite-CLU interface, and the floorplan, grid and clock tree in
Killinite-CLU floorplan, clocking and power.

Both levels are signed off (Partition sign-off 10 and Top sign-off 10), and
the views below are written from those layouts. The outlines, pins and taps
in this document are read from those views' LEF.

Hand-off views
--------------

``make views-clu_part`` and ``make views-clu_top`` write the views of one
level from its final layout into ``build/<level>/views/``, and ``make
views`` runs both. The top's views need the partition's, since the top is
laid out against them. The chip takes the top's views. The partition's are
used to lay out the top and by its sign-off.

===========  ==========================  ==============================================
view         file                        content
===========  ==========================  ==============================================
layout       ``NAME.gds``                the top's merged with the partition's and the
                                         SRAMs' layouts
abstract     ``NAME.lef``                outline, signal pins, supply pins, and every
                                         routing layer blocked over the whole block
timing       ``NAME_CORNER.lib``         slow_1p08V_125C, typ_1p20V_25C,
                                         fast_1p32V_m40C
netlist      ``NAME.v``                  final netlist, with scan chains and lockup
                                         latches
parasitics   ``NAME.spef``               one extraction at nominal RC
constraints  ``NAME.sdc``                one file for the modes func, shift and mbist
constraints  ``NAME_MODE.sdc``           each mode written out on the final layout, with
                                         the port delays resolved
===========  ==========================  ==============================================

How the chip uses them:

- Placement and routing read the LEF and the Liberty views. The top blocks
  Metal1 to TopMetal2 over its whole outline, so nothing of the chip crosses
  it. Its signal pins are on the north and south edges and its supply pins
  on the west and east edges (see Pins and Power below).
- Timing with the block as a cell reads the Liberty view of each corner.
  Each view was written in a session with that corner alone, because a
  session with several corners writes the slow clock-to-output into the fast
  view as well, which hides hold misses at the chip level. The arcs start at
  the clock pins and so contain the block's insertion delay, and each clock
  pin carries the tree's delay as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` for the chip's tree builder.
- Timing of the block by its wires reads ``clu_top.v`` with ``clu_top.spef``
  and ``clu_part.v`` with ``clu_part.spef`` for each of the four instances,
  and ``clu_top.sdc``. The SPEF is the router's extraction at nominal RC.
  Sign-off times the slow corner with 12% more wire capacitance and the fast
  corner with 12% less, and the Liberty views are written from the SPEF
  scaled the same way for their corner, so a chip session that reads the
  SPEF scales it alike.
- The SDC takes its mode from the environment variable ``SIGNOFF_MODE``
  (``func``, ``shift`` or ``mbist``). Left empty, it gives the flow's mode,
  with the functional clocks and ``scan_en`` and ``bist_mode`` free. It
  sources sign-off's SDC procedures for ``at_mean_arrival``, so a chip session
  that reads it must provide the same procedure, or read ``NAME_MODE.sdc``,
  which holds each mode with the port delays as numbers.
- Gate-level simulation reads both netlists, the kit's SRAM models and the
  cell models. The scan chains exist only in these netlists. The RTL has no
  chains, and the equivalence proof holds ``scan_en`` at 0 and leaves out
  ``scan_out``.
- The GDS of the top already holds the four partitions and all 18 SRAMs.

Clocks
------

============  ==========  =============  ==============================================
clock         pin at      frequency      notes
============  ==========  =============  ==============================================
``clk_core``  north edge  150 MHz        events, clusters and all core logic
``clk_reg``   south edge  25 MHz         free-running, must not stop between frames
``scan_clk``  south edge  25 MHz         replaces both clocks when ``test_mode`` is 1
============  ==========  =============  ==============================================

The three clocks are asynchronous to each other, and every crossing is inside
the top. The tree of ``clk_core`` runs from its pin down the spine to a root
at the spine centre, where the test clock mux sits, and on to the partitions'
clock pins and the top's registers. The ``clk_reg`` tree has delay cells at
its root, ten on the layout of Top sign-off 10, which match its shift-mode
latency to that of the ``clk_core`` tree, and the tree builder keeps both
clock muxes single, so that the delay cells serve every ``clk_reg`` register
(Top sign-off 7).

Clock latency
~~~~~~~~~~~~~

The partition's abstract is written from its routed tree with propagated
clocks and no source latency at ``clk_core``, so its timing views count from
the pin and carry the tree's delay inside. In the partition's views built
from the final layout of Partition sign-off 10, with the extracted wires
scaled for each corner, the tree takes, at the smallest input slew of the
tables (the earlier of the rising and falling edge for the minimum, the
later for the maximum):

==========  =======================  =======================
corner      ``min_clock_tree_path``  ``max_clock_tree_path``
==========  =======================  =======================
slow        1.46 ns                  2.10 ns
typical     0.94 ns                  1.35 ns
fast        0.63 ns                  0.91 ns
==========  =======================  =======================

The view's tables rise by about 0.5 ns at the slowest input edge. Sign-off
put the partition's register latency at 2.13 ns at the slow corner
(Partition sign-off 10). The partition's port budgets count from that mean
arrival, and the top's tree is balanced against this internal delay, so the
top's leaves take the extra delay and arrive close to the partitions'
registers.

Across both levels, the flat insertion delay from the ``clk_core`` pin is
4.14 ns at the slow corner and 1.75 ns at the fast one, with 0.677 ns of skew
over registers and SRAM clock pins at the slow corner and 0.431 ns over
registers alone, against limits of 6.0 and 0.7 ns (Top sign-off 10, with
sign-off's parasitics). The top's trunk keeps every leaf net on one side of
the accumulator tables, and its ECO aligns the four copies' clock pins with
the top's latest registers (Clock tree 1); a top built again should keep both
steps, or the skew moves with the tree builder's leaf placement.

Port budgets
------------

The SDC gives each port the delay outside the block below, counted from the
mean clock arrival at the block's registers, so the insertion delay does not
eat into it. The chip's logic on these ports is therefore to be clocked in
step with that mean arrival, not with the clock pin. Sign-off holds the
SDC's maximum to at least the bar in the last column, and every port has a
``sg13g2_buf_4`` driver and a 10 fF load.

=======================================================  ============  ===========  ==========  ==========
ports                                                    modes         outside max  clock       bar
=======================================================  ============  ===========  ==========  ==========
``evt_tdata``, ``evt_tvalid``, ``evt_tlast``             func, mbist   3.0 ns       clk_core    3.0 ns
``evt_tready``                                           func, mbist   3.0 ns       clk_core    2.666 ns
``clu_tdata``, ``clu_tvalid``, ``clu_tlast``             func, mbist   3.3 ns       clk_core    3.3 ns
``clu_tready``                                           func, mbist   3.3 ns       clk_core    2.666 ns
``spi_cs_n``, ``spi_mosi``, ``spi_miso``                 func, mbist   16.0 ns      clk_reg     16.0 ns
``scan_in``, ``scan_out``, ``bist_done``, ``bist_fail``  func, mbist   2.666 ns     clk_core    2.666 ns
every signal port                                        shift         16.0 ns      scan_clk    16.0 ns
=======================================================  ============  ===========  ==========  ==========

The minimum is 0 on every port. The bars of 3.0, 3.3 and 16.0 ns are the
specification's, and the others give a port 40% of its clock's period. Inside
the block this leaves 6.666 - 3.0 - 0.2 = 3.47 ns to the event inputs and
6.666 - 3.3 - 0.2 = 3.17 ns to the cluster outputs, with 0.2 ns of setup
uncertainty. The registers on port paths sat within 0.26 ns of the mean
arrival (Top sign-off 1).

``rst_core_n`` and ``rst_reg_n`` are bounded by one period of their clock to
their synchroniser, without a hold check. ``test_mode``, ``bist_mode`` and,
outside shift, ``scan_en`` are static and held by case analysis.

Inside the top, every partition port gets 2.666 ns outside the partition
(40% of the period) in func and mbist and 16 ns in shift, from the
partition's mean arrival. The partition keeps 3.8 ns after uncertainty for
its port buffer and route to the first register. Its registers on port paths
sat within 0.13 ns of the mean (Partition sign-off 1).

Pins
----

The top's signal pins stand in one row at the middle of the north edge and
one at the middle of the south edge, 0.96 um apart, alternating between
Metal2 and Metal4, each 0.2 x 1.0 um, with their centres 0.5 um inside the
die edge. The west and east edges carry only the supply taps. Positions are
the pin centres in um, west to east, in the LEF of Top sign-off 10 (die
width 3,636.00 um).

North edge (68 pins):

=====================  =====  ======================
pins                   count  x
=====================  =====  ======================
``evt_tdata[0:31]``    32     1,786.08 to 1,815.84
``evt_tvalid``         1      1,816.80
``clk_core``           1      1,817.76
``evt_tready``         1      1,818.72
``evt_tlast``          1      1,819.68
``evt_tdata[32:63]``   32     1,820.64 to 1,850.40
=====================  =====  ======================

South edge (95 pins):

=============================================  =====  ======================
pins                                           count  x
=============================================  =====  ======================
``test_mode``, ``scan_en``                     2      1,773.12 to 1,774.08
``scan_in[0:7]``                               8      1,775.04 to 1,781.76
``scan_out[0:7]``                              8      1,782.72 to 1,789.44
``bist_done``, ``bist_fail``, ``bist_mode``    3      1,790.40 to 1,792.32
``scan_clk``                                   1      1,793.28
``rst_core_n``                                 1      1,794.24
``clu_tlast``, ``clu_tready``, ``clu_tvalid``  3      1,795.20 to 1,797.12
``clu_tdata[0:63]``                            64     1,798.08 to 1,858.56
``spi_cs_n``, ``spi_miso``, ``spi_mosi``       3      1,859.52 to 1,861.44
``clk_reg``                                    1      1,862.40
``rst_reg_n``                                  1      1,863.36
=============================================  =====  ======================

The partition has its 430 pins on one edge on Metal3, 1.68 um apart: the
east edge as drawn, which is the west edge of the mirrored ``u_part_ne`` and
``u_part_se``, so every partition faces the spine. From north to south, with
y of the pin centres in the partition's own frame, in the LEF of Partition
sign-off 10 (height 1,266.30 um):

==============  ===================================================================  =====  ======================
group           pins                                                                 count  y
==============  ===================================================================  =====  ======================
ingress         ``ing_valid``, ``ing_ready``, ``ing_data[0:31]``, ``ing_last``,      36     1,101.66 to 1,042.86
                ``ing_abort``
configuration   ``cfg_valid``, ``cfg_write``, ``cfg_addr[0:11]``,                    80     1,024.80 to 892.08
                ``cfg_wdata[0:31]``, ``cfg_ready``, ``cfg_rvalid``,
                ``cfg_rdata[0:31]``
sequence        ``seq_start``, ``seq_room``, ``seq_changed``, ``seq_done``           4      874.02 to 868.98
halo north      ``halo_out_data[0:63]``, ``halo_in_data[0:63]``                      128    851.76 to 638.40
clock, reset    ``halo_out_valid``, ``clk_core``, ``rst_n``, ``halo_in_valid``       4      636.72 to 631.68
halo south      ``halo_out_data[64:127]``, ``halo_in_data[64:127]``                  128    630.00 to 416.64
egress          ``egr_valid``, ``egr_ready``, ``egr_data[0:31]``, ``egr_last``       35     330.96 to 273.84
test, identity  ``test_mode``, ``scan_en``, ``scan_in[0:3]``, ``scan_out[0:3]``,     15     188.16 to 164.64
                ``bist_mode``, ``bist_done``, ``bist_fail``, ``part_id[0:1]``
==============  ===================================================================  =====  ======================

Power
-----

The block runs from one supply, VDD and VSS at 1.20 V nominal (1.08 V at the
slow corner). A ring runs round the core, 13 um of TopMetal1 for each rail on
the west and east sides and 4.8 um of TopMetal2 on the north and south sides,
with VDD outside and VSS inside. Each rail enters at five taps on the ring,
which are the block's only supply pins. A tap is 80 um of its rail on
TopMetal1, the width of the kit's supply pad, centred at the y below, at
1/6, 1/2 and 5/6 of the die height on the west edge and 1/4 and 3/4 on the
east edge. The positions are those of the LEF of Top sign-off 10. The chip's
supply pad for each tap should land on the ring across that length.

=====  =====  =========================  =====================  =====================
tap    edge   y, of die height 2,574.18  VDD x                  VSS x
=====  =====  =========================  =====================  =====================
W1     west   429.03                     0.24 to 13.24          15.24 to 28.24
W2     west   1,287.09                   0.24 to 13.24          15.24 to 28.24
W3     west   2,145.15                   0.24 to 13.24          15.24 to 28.24
E1     east   643.545                    3,622.76 to 3,635.76   3,607.76 to 3,620.76
E2     east   1,930.635                  3,622.76 to 3,635.76   3,607.76 to 3,620.76
=====  =====  =========================  =====================  =====================

W2 lines up with the channel and the spine centre. From the ring, TopMetal2
straps 20 um wide every 50 um per rail cross the whole die east to west. They
meet each partition's supply pins, TopMetal1 straps 4 um wide every 75.84 um
per rail over the partition's full height, with one more VDD strap 5 um
inside the edge that faces the spine, through vias at each crossing.
The grid is described in Killinite-CLU floorplan, clocking and power,
section Grid.

IR budget
~~~~~~~~~

The specification allows 2% of static drop on each rail at 1.25 times virus
power, from the taps to any cell. Drops of the two levels add, so we give the
top 1.4% (taps to the partition pins and the spine's cells) and each
partition 0.6%. Static drop is linear in current, and sign-off judges it at
virus power, so each level's sign-off limit is its share divided by 1.25:

================  =================  ===============  ==========  ======================================
level             at 1.25 x virus    at virus power   at 1.20 V   measured at virus power
================  =================  ===============  ==========  ======================================
top               1.4%               1.12%            13.4 mV     0.308%, 3.69 mV (Top sign-off 10)
partition         0.6%               0.48%            5.8 mV      0.119%, 1.43 mV (Partition sign-off 10)
sum               2.0%               1.6%             19.2 mV
================  =================  ===============  ==========  ======================================

The drop in the chip's pads, package and supply network before the taps is
outside this budget.

The closing run's drop maps (``make ir-maps``, Top sign-off 10) solve the top
with the ten taps as ideal sources at the virus run's power of 144.9 mW, each
copy at its own activity. The worst drop among the pins nearest to each tap
was:

=======  ==========  ==========
region   VDD (mV)    VSS (mV)
=======  ==========  ==========
W1       2.95        2.84
W2       3.80        3.59
W3       3.03        2.95
E1       3.82        3.51
E2       3.30        3.19
=======  ==========  ==========

The partitions' supply pins stood at 1.94 to 2.20 mV, and inside each copy
the worst drop was 1.40 to 1.46 mV. The worst copy, ``u_part_ne``, reaches
3.66 mV (0.305%) from the taps to its cells, or 0.38% at 1.25 times virus
power against the 2%. These maps come from the project's own solver, with
each copy at its own activity. On the layouts of Top sign-off 10 they read
the top's worst drop 0.13 mV above sign-off's (3.82 against 3.69 mV on VDD);
on earlier layouts they read from 0.12 mV below to 0.32 mV above it (Top
sign-off 4 to 9). Taps of 20 um in place of 80 read every spot about 0.4 mV
higher (IR hot spots 4). The before and after of each spot is in IR hot
spots 5 and Top sign-off 8 to 10. The worst spot, 3.82 mV on VDD in region
E1, is a leaf clock buffer beside the accumulator tables.

The current at each tap at virus power was not reported. At the 164.8 mW
of Top sign-off 10 the block draws about 137 mA on each rail, and with each
tap's share in Top static drop 1 (E1 22%, E2 22%, W1 20%, W3 19%, W2 18%,
solved at an estimated 390 mW on an earlier layout) that is about 25 to 30
mA a tap.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are low active, assert asynchronously and
are released through a synchroniser on their own clock. The chip may release
them in either order, with the clocks running. What each clears and when the
block is ready again is in Killinite-CLU interface, section Clocks and
resets. The core reset synchroniser sits beside the clock root and is
buffered out to the four partitions' ``rst_n`` and the top's registers on
paths of equal length.

Bring-up
~~~~~~~~

1. Hold both resets low with ``clk_core`` and ``clk_reg`` running,
   ``test_mode`` and ``scan_en`` at 0, ``scan_clk`` low and ``bist_mode`` as
   wanted, then release them.
2. For a memory test, wait for ``bist_done`` (about 34 us), read
   ``bist_fail``, then reset again with ``bist_mode`` at 0.
3. ``CONTROL.enable`` is 1 after reset. Clear it, or keep the event source
   idle, write each partition's ``THRESHOLD`` and the 384 table words (low
   half, then high half), wait for ``PSTATUS.pending`` to read 0 in every
   partition, then set ``enable``. The full table is 768 frames, about
   1.5 ms at 25 MHz.
4. A table can be changed while events run. Each event sees either the old
   or the new word in full (Killinite-CLU interface, section Where requests
   meet).

Test modes
----------

The pin settings of the modes func, shift, capture and mbist are in
Killinite-CLU interface, section Test pins, and the SDC has a mode for each
of func, shift and mbist. In shift mode every clock gate is open on
``scan_en``, and the reset pins reach the registers directly, so the tester
holds them high while it shifts.

Scan chains
~~~~~~~~~~~

Every flip-flop of both levels is swapped for its scan twin after the
floorplan, and the chains are stitched by location after the first global
placement.

- Each partition has four chains, ``scan_in[i]`` to ``scan_out[i]``. Each
  chain starts on the register nearest its ``scan_in`` pin and ends on the
  register nearest its ``scan_out`` pin, whatever the placement (Scan chains
  1), and the floorplan check holds those registers within 100 um of their
  pins (33.5 um at most on the layout of Partition sign-off 10). Between its
  ends a chain takes all registers of one clock gate's branch before it
  moves to the nearest next branch, and a lockup latch (``sg13g2_dllrq_1``,
  clocked by the branch that the chain leaves) stands at each change of
  branch, 162 in all on that layout. The chains hold 1,726 or 1,727
  registers each. The port buffers of the chains are kept from repair.
- The top has eight chains. Top chain ``2p + h`` enters at
  ``scan_in[2p+h]``, runs through partition ``p``'s chains ``2h`` and
  ``2h+1``, which the RTL joins, and then through a share of the top's own
  registers to ``scan_out[2p+h]``. Each share starts on the ``clk_core``
  register nearest the partition pin that it leaves and ends on the
  ``clk_core`` register nearest its port (55.5 um at most on the layout of
  Top sign-off 10); the other registers are ordered branch by branch and cut
  into eight pieces, so that each share holds 679 or 680. The 206
  ``clk_reg`` registers lie inside chains, so no ``clk_reg`` register drives
  a ``scan_out`` port. A lockup latch stands after each partition and at
  every change of branch, 120 in all on that layout.
- A top chain is 4,132 or 4,133 registers, so one load takes 4,133
  ``scan_clk`` cycles, 165 us at 25 MHz. In Top sign-off 10 the scan shift
  check shifted 160 bits through each of the eight chains of the final
  netlists without error, and the floorplan check found all 33,061 scan
  registers (6,906 in each copy and 5,437 in the top) on a chain. No chain
  ends on a register that feeds only other registers' data pins, which could
  be a synchroniser's first stage.

Memory BIST
~~~~~~~~~~~

Each SRAM is the kit's macro with a BIST port, whose enable is ``bist_mode``.
A March C- engine (``mbist_march``) drives each port at ``clk_core``:

=============  =================================================  =============================
level          engines                                            result
=============  =================================================  =============================
partition      one per lane table, and port A then port B of      ``bist_done``, ``bist_fail``,
               each queue                                         ``PSTATUS`` bits 2 and 3
top            one per cluster table                              ``bist_done``, ``bist_fail``,
                                                                  ``STATUS`` bits 1 and 2
=============  =================================================  =============================

The top's ``bist_done`` rises when the four partitions and both cluster
tables are done, about 5,140 ``clk_core`` cycles (34 us) after the core
reset's release, set by a queue's two ports in turn. ``bist_fail`` rises with
it if any engine saw a wrong read. The BIST stuck-bit check runs the
``mbist`` run of the testbench on the final netlists with one bit of a lane
table, an input queue and a cluster table held in turn (Killinite-CLU
verification plan, section Project scripts). The BIST leaves every SRAM word
at 0, so the neighbor tables are loaded afterwards.

Virus run
---------

The virus is the ``virus`` run of the testbench ``clu_tb`` (``+test=virus``).
It loads the standard table with ``clk_reg`` at 40 ns throughout, then sends
14 full-occupancy events back to back. Every cell is active, with ranks that
rise toward the south so labels are still moving in iteration 8, and the low
bits of each energy alternate between 0x5555 and 0xAAAA in a checkerboard
that flips from event to event, so every lane changes state in every
iteration while every SRAM cycles. The run checks every beat against the
reference model, that every event is unsettled and that the interval between
events is at most 640 cycles. It prints the interval
(``FIGURE event_interval_cycles``) and marks the power window from the last
beat of event 7 to that of event 13, counted from 0 (``FIGURE
virus_start_ns`` and ``virus_end_ns``).

Sign-off runs it in its bench check on the RTL (``signoff run
signoff/clu_top.toml --only bench`` runs all twelve runs) and in gate
simulation on both netlists, and its power and IR checks take the activity
over the marked window. ``make power POWER_STAGE=6_final`` runs it on the
final netlists with their wires. To run it alone, build the bench from the
RTL and bench files that ``design.json`` lists, with the kit's SRAM models
and ``tb/cell_models.sv``, and pass ``+test=virus`` (``+period_ns`` and
``+seed`` are optional). It takes about 2 ms of simulated time, 15 s on the
RTL (Top sign-off 1).

In Top sign-off 10 the virus ran at an interval of 604.2 cycles, in a window
of 24.2 us, and the block drew 164.8 mW, each partition 31.58 mW of it.

Sizing parameter
----------------

``clu_pkg::LANES`` sets the number of update lanes in each partition. Both
levels read it from the package, so no hardened instance has a parameter
override. It is 2.

==============================  ===============  ===============
item                            LANES = 2        LANES = 3
==============================  ===============  ===============
cells a lane                    48               32
event, start to start (cycles)  583              455
required interval               640              427
halo bus                        128 bits         192 bits
SRAMs                           18               22
sign-off                        required         not planned
==============================  ===============  ===============

Two lanes leave 57 cycles of margin on the event interval, and three lanes
miss it by 28. LANES = 1 is not supported, because a lane's 96 cells do not
fit a 64-word table.

=========  =====  =====================  ==========================================  ======================
level      LANES  cells at synthesis     cell area of the final layout               record
=========  =====  =====================  ==========================================  ======================
clu_part   2      47,237                 957,519 um2, with macros 1,251,031 um2      Partition sign-off 10
clu_part   3      not synthesised        --                                          --
clu_top    2      29,412                 680,467 um2, without partitions and macros  Top sign-off 10
=========  =====  =====================  ==========================================  ======================

Known limits
------------

- Global routing of the top's layout of Top sign-off 10 ends 354 tracks
  over its adjusted capacity after its repairs (225 after the first pass), at
  its south edge beside the spine, where the cluster stream, SPI and scan
  pins meet (RTL repairs 1). Other placements of earlier netlists ended 7 to
  204 over, at the accumulator tables' north corners, where the links
  between the spine's columns turn (Top route 8). The partition's layout of
  Partition sign-off 10 ends one track over on Metal3, after the first pass
  and after the repairs; on the netlist before it, four placements ended
  with none over after the repairs (Partition route 5). Detailed routing is
  clean at both levels, and DRC and LVS pass. Top sign-off 11 and Partition
  sign-off 11 gave the same figures.
- Sign-off's DRC runs the kit's KLayout deck, which writes the wide-metal
  space rules (TM2.bR, and M1.e, M1.f, Mn.e, Mn.f on Metal1 to Metal5) so
  that they report nothing. The project's ``make wide-space`` checks TM2.bR
  on the top's GDS; the Metal rules were only probed once, by a scratch copy
  of that check, and gave no marker on the partition and on the top's
  Metal2 to Metal5; the top's Metal1 was not probed (Wide space 1). A chip that places the
  block should check these rules itself where its own metal meets the
  block's.
- Flat timing read a path inside a partition copy 0.08 ns worse than the
  partition's own sign-off, in the mbist mode at the slow corner, and why was
  not found; the partition's ECO keeps 0.1 ns of setup beyond its extraction
  margin for it (Flat timing 2).
- The SDC needs sign-off's procedure ``at_mean_arrival`` (see Hand-off
  views).
- LANES = 3 is supported in the RTL and checked by lint and elaboration
  only. The split pass then shares the second output-queue port between two
  lanes, so an event misses the 427 cycles that the rate needs (see Sizing
  parameter), and it is not signed off.
- The accumulator merges two contributions a cycle and absorbs cache misses
  in the background, but its single-port tables still bound events of many
  narrow clusters interleaved across partitions. A contribution that misses
  the cache costs the table port at most two cycles, so the worst legal
  event, 768 contributions that all miss, is taken about every 1,550 cycles
  at two and at three lanes. The output queues then fill and ``evt_tready``
  holds the next event, so no event is lost, but the rate drops for that
  stretch. The ``accworst`` run prints the interval of its own pattern.
- At most 64 clusters are kept in an event. Further labels are dropped,
  counted in the header and flagged as overflow.
- Exactly eight iterations run. An event that has not settled by then is sent
  with the unsettled flag.
- A neighbor in another partition must lie in the facing boundary row of a row
  neighbor, and its own table entry must carry the export flag toward the
  reading partition. Otherwise the value read is undefined.
