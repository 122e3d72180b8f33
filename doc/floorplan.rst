Killinite-CLU floorplan, clocking and power
===========================================

The die holds four copies of the partition ``clu_part``, two on each side of
a north-south spine that contains the top's own logic. The west pair
(``u_part_nw``, ``u_part_sw``) is placed as drawn and the east pair
(``u_part_ne``, ``u_part_se``) is mirrored about the vertical axis (MY), so
every partition has its ports on the edge that faces the spine. Events enter
at the north end of the spine and clusters leave at the south end. Link pads
take the north and south sides of the pad ring, so the supply enters only from
the west and east, where a 30 um ring runs along each edge.

Sizes are in micrometres. Where a size depends on the standard-cell area, it
is planned here from the estimates of 29,000 cells a partition and 20,000 at
the top, and we compute it again from the first synthesis, whose figures are
recorded in runs/.

Partition
---------

Size
~~~~

Utilisation is counted as standard cells plus macros over the core area, as
the sign-off placement figure counts it, and is 63% at the floorplan. The
core area of a partition is then

::

   A_part = (A_cells + A_macros) / 0.63

===============================  =====  ================  ============
macro                            count  size              area (um2)
===============================  =====  ================  ============
RM_IHPSG13_1P_64x64_c2_bm_bist   2      784.48 x 64.36    100,978
RM_IHPSG13_2P_256x32_c2_bm_bist  2      702.83 x 136.97   192,533
total                                                     293,511
===============================  =====  ================  ============

``A_cells`` is the cell area at the floorplan: the synthesized cells with
every flop grown to its scan twin and the tie cells that the flow adds. The
floorplan script (``flow/part/floorplan.tcl``) computes it from the netlist
and prints it with the core and die that follow. For the netlist of
Partition sign-off 10 (47,237 cells at synthesis) it is 887,822 um2, so
``A_part`` = 1.875 mm2.

The width is set by the two macro rows. Each holds a lane table and a queue
side by side, 2.4 apart, because both SRAM layouts carry NWell and nBuLay up
to their edges and the kit asks for 2.2 of PWell between those of different
nets:

::

   W_part = 784.48 (table) + 2.4 + 702.83 (queue) = 1,489.71, rounded to 1,489.92

The height then follows from the area, ``H_part = A_part / W_part`` =
1,258.55. The width is rounded up to whole sites (0.48) and the height to
whole rows (3.78), 333 rows or 1,258.74. With the margins of 10 sites and
one row, the die is 1,499.52 x 1,266.30 (Partition sign-off 10).

Macros and logic
~~~~~~~~~~~~~~~~

The partition is drawn for the west side. The macros stand in two rows along
the north and south edges, with the tables at the west end and the queues at
the east end, next to the ingress and egress ports. Their pins sit on one
long edge, which faces the middle of the partition.

==============  ===================  ======================  ===========  ==========
macro           instance             place                   orientation  pins face
==============  ===================  ======================  ===========  ==========
lane 0 table    ``u_lane0/u_table``  north edge, west end    R0           south
input queue     ``u_inq``            north edge, east end    R0           south
lane 1 table    ``u_lane1/u_table``  south edge, west end    MX           north
output queue    ``u_outq``           south edge, east end    MX           north
==============  ===================  ======================  ===========  ==========

Each macro's pin edge lies on the global router's 7.2 grid of gcells (15
Metal2 tracks from the die's origin), so a macro stands up to 7.2 back from
its core edge. Flush with the edge, the gcells in front of the pins kept a
sliver beside the macro, and the routes to the pins at the queues' corners
overflowed it (Partition route 5). Cells keep 15 clear of each pin edge,
where the pins need room to escape, and 5 clear of the other free edges, and
none stand in the strip behind a macro. Lane 0 fills the northern half of the band
between the rows and lane 1 the southern half, with the snapshot, the halo
caches, ingress, egress, configuration and BIST between them and toward the
east edge.

The macros block Metal1 to Metal4, which are also the partition's only signal
layers, so no signal can cross a macro. The lanes read each other's states
through the snapshot in every cycle, so no macro may stand between them. With
the tables back to back across the middle of the partition, over 2,000 nets
had to pass a 310 wide strip beside them and global routing overflowed.

Pins
~~~~

Every signal pin is on the spine-side edge (east in the drawn view), on
Metal3, the horizontal signal layer, between the two macro rows and their
pin keep-outs, with the 7.2 that a macro may stand back. With the core of
Partition sign-off 10 that leaves 1,258.74 - 2 x (136.97 + 7.2 + 15) = 940
of the edge. The groups run from north to south:

==================  ===================================================  =====  ===========
group               ports                                                pins   place
==================  ===================================================  =====  ===========
ingress             ``ing_*``                                            36     upper third
configuration       ``cfg_*``                                            80     upper third
sequence            ``seq_*``                                            4      upper third
clock and reset     ``clk_core``, ``rst_n``                              2      middle
halo                ``halo_out_*``, ``halo_in_*``                        258    middle
egress              ``egr_*``                                            35     lower third
test and identity   ``test_mode``, ``scan_*``, ``bist_*``, ``part_id``   15     lower third
==================  ===================================================  =====  ===========

The north and south partitions of a side are the same block, placed the same
way up, so the halo and clock pins go in the middle of the edge. Pins sit on
every fourth Metal3 track (1.68), and the spare tracks are shared out
between the groups. The 430 pins take 722 of the 940. The 558 pins of a
LANES = 3 build would take 937 of them, but with the halo, clock and reset
pins centred on the edge the groups above them would need 59 more than the
upper part holds, so the pin script as written stops for such a build; this
is computed from the script's slots and was not run. The pin centres of the
current layout are listed in Killinite-CLU integration notes, section Pins.

Scan chains
~~~~~~~~~~~

The partition's 6,906 flops form four chains from ``scan_in[i]`` to
``scan_out[i]``, stitched by location after the first global placement. Each
chain starts on the flop nearest its ``scan_in`` pin and ends on the flop
nearest its ``scan_out`` pin, whatever the placement, so neither port's path
crosses the partition. These eight end flops are taken first; the rest are
ordered branch by branch and cut into four equal pieces, and each piece
joins the two ends that it reaches most closely. Within a piece a chain
takes all flops of one clock gate's branch before it moves to the nearest
next branch, and a lockup latch (``sg13g2_dllrq_1``, clocked by the branch
that the chain leaves) stands at each change of branch, because each gated
branch is a tree of its own, which took 162 latches on the layout of
Partition sign-off 10. No chain ends on a flop that feeds only other flops'
data pins, which could be the first stage of a synchroniser. The floorplan
check holds each chain's first and last flop within 100 of its pin, and the
chain lengths are written to the layout's scan chain report.

Top
---

Spine
~~~~~

The spine holds the top's cells and the two accumulator tables at the same
63%:

::

   A_spine = (A_cells,top + 2 x 50,489) / 0.63
   W_spine = A_spine / H_core

The top's floorplan script (``flow/top/floorplan.tcl``) computes the cell
area from the netlist and prints it with the spine and die. The netlist of
Top sign-off 10 (29,412 cells at synthesis) comes to 584,690 um2, which at
63% would give a spine of 428. The tables are turned by 90 degrees so that
their 784.48 length runs along the spine, and back to back, at least 2.4
apart for the kit's PWell width between their wells, they take 167 of its
width with their keep-outs (8.08 apart, below). At 420 the columns beside
them were 130 wide each, and global routing overflowed there by 11,366
tracks (run record Top global route 1), because the south partitions' pins
face those columns and all their links run north through them to the spine
centre. At 500 it still overflowed by 1,149 tracks beside the tables' north
end (Top route 4), and at 544.80 (1,135 sites, once the channel between the
north and south partitions was 10 instead of 40) by 73 round the tables'
corners (Top route 5, Top route 6). The spine is therefore as wide as the
die's goal of 9,360,000 um2 allows in whole sites, with the north and south
margins cut to what the ring's two rails need: for the partition of
Partition sign-off 10, 1,201 sites (576.48) (Top sign-off 10). The cells and
tables fill 46.7% of it, and the columns beside the tables' keep-outs are
204.84 wide on each side. Global routing of that layout is in Killinite-CLU
integration notes, section Known limits.

The tables' north ends lie 60 to 67.2 below the channel between the
partitions, 64.62 on the current layout, which leaves the whole width of the
spine's south end to the sorter and the south pins. Their pin edges and
north ends lie on the global router's grid of 7.2 gcells from the die's
origin (on the layout of Top sign-off 10, pin edges at x = 1,749.6 and
1,886.4, north ends at y = 1,216.8, south ends at y = 432.32), which puts
them 8.08 apart. Off that grid the column of gcells at each pin edge kept a
sliver of 0.92 with two tracks, and the routes to the pins at the tables'
corners overflowed it (Top route 7). ``u_acc/u_table_pong`` is placed R90,
which turns its pin edge to the east, and ``u_acc/u_table_ping`` is its
mirror image, with its pin edge to the west. The accumulator's cache reads
and writes both tables, so its nets go round the tables' ends. Tables facing
each other across a channel for the cache were tried, at a spine of 500 and
again at 544.80 with channels of 100 and 140 between them (1,819 and 985
tracks over at global route), and overflowed more, because the channel took
the columns' width and the cache still spread into the west column.

From north to south the spine contains:

- the ``evt_*`` and ``clk_core`` pins and the distributor at the north end
- the halo switch, the clock root with its test clock mux, and the core reset
  synchroniser at the centre
- the accumulator tables, cache and label map, and the sorter in the southern
  half
- the ``clu_*`` pins, the SPI target and its crossing, the registers, the
  top's BIST, the test pins, ``clk_reg``, ``scan_clk`` and both reset pins at
  the south end

That is the plan. The placer keeps the pins, the sorter and the BIST there,
but puts the SPI target, its crossing and the configuration registers in the
northern half, beside the north partitions' configuration pins (mean y of
2,096, 2,096 and 2,133 um on Top sign-off 8), and the ``clk_reg`` mux near
the spine centre. The SPI pins' paths cross the die in the 16 ns that each
way has on the 40 ns ``clk_reg`` period.

The north end has 68 pins and the south end 95, on Metal2 and Metal4 across
the 576.48 um of each end. At two tracks (0.96) the south end needs 91 um.

Die
~~~

The die follows the laid-out partition, 1,499.52 x 1,266.30 in Partition
sign-off 10. The ring and the north and south margins are rounded up to
whole sites and rows. The floorplan script computes, for that partition
(Top sign-off 10):

::

   H_core = 2 x 1,266.30 + 10 (channel) = 2,542.60, rounded up to 673 rows = 2,543.94
   H_die  = 15.12 + 2,543.94 + 15.12 = 2,574.18
   W_die  = 30.24 (ring) + 1,499.52 + 576.48 (spine) + 1,499.52 + 30.24 = 3,636.00

The die is 9.36 mm2 (9,359,718 um2): 7.595 in partitions, 1.467 in the spine
and 0.298 in the ring, the channel and the edge margins. Each north and
south margin is four rows (15.12), which holds the ring's two TopMetal2
rails of 4.8 with their 2 of spacing and offset; the spine takes the rest of
the goal. The channel between the north and south partitions holds no cells,
and no signal crosses it, since every partition's ports face the spine. Of
the 40 that the floorplan rules allow, 10 are kept, and the 30 saved widened
the spine. The copies stand at these corners on the layout of Top sign-off
10:

==============  =========  ===========  ====================
instance        part_id    orientation  lower-left corner
==============  =========  ===========  ====================
``u_part_sw``   2          R0           (30.24, 15.12)
``u_part_nw``   0          R0           (30.24, 1,291.42)
``u_part_se``   3          MY           (2,106.24, 15.12)
``u_part_ne``   1          MY           (2,106.24, 1,291.42)
==============  =========  ===========  ====================

Scan chains
~~~~~~~~~~~

Each of the eight top chains leaves its partition at the second partition
chain's ``scan_out`` and runs through 679 or 680 of the top's 5,437 flops to
its ``scan_out`` port. As in the partition, each chain starts on the
``clk_core`` flop nearest the partition pin that it leaves and ends on the
``clk_core`` flop nearest its port, and the other flops are ordered branch
by branch and cut into eight equal pieces between those ends. The 206 flops
on ``clk_reg`` (SPI target, the register side of the crossing and its reset
synchroniser) lie inside chains and never end one, so no ``clk_reg``
register drives a ``scan_out`` port on any layout. A lockup latch
(``sg13g2_dllrq_1``, clocked by the branch that the chain leaves) stands
after each partition and at every change of clock branch, 120 in all on the
layout of Top sign-off 10. No chain ends on a flop that feeds only other
flops' data pins.

Routing layers
~~~~~~~~~~~~~~

===========  ================  =====================================  ================
level        signals           supply grid                            supply pins
===========  ================  =====================================  ================
partition    Metal1 to Metal4  Metal1 rails, Metal5, TopMetal1        TopMetal1
top          Metal1 to Metal4  adds TopMetal2 (Metal5 and TopMetal1   the ten taps
                               only in the spine and the ring)
===========  ================  =====================================  ================

The top's TopMetal2 straps run east-west over the whole die and cross the
partitions' TopMetal1 pins, to which they are joined by vias at each
crossing.

Global routing holds part of each layer back for detailed routing: Metal2,
which also reaches the cells' Metal1 pins, keeps 30% in the partition and
20% at the top, and Metal3 and Metal4 keep 10%. The figures of global route
overflow in the run records count tracks over the capacity after these
reserves. The partition kept 40% of Metal2 until Partition route 4 and the
top 30% until Top route 7; at both levels the result moves by several tracks
between placements of the same netlist, and those records give it over
several draws of the placer's seed.

Power
-----

Taps
~~~~

VDD and VSS each enter at five taps, three on the west edge and two on the
east edge. The taps are the top's only supply pins, and the same points are
the feed points of the top's sign-off IR analysis. Each tap is 80 of its
ring rail on TopMetal1, centred at the y below: a tap is where a supply pad
of the chip lands on the ring, and the kit's supply pads
(``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) are 80 wide, with their core-side
supply across that width. Taps of 20 left every hot spot about 0.4 mV
higher (IR hot spots 4).

===  ====  =====  ================================================
tap  edge  share  y on the layout of Top sign-off 10 (of 2,574.18)
===  ====  =====  ================================================
W1   west  1/6    429.03
W2   west  1/2    1,287.09
W3   west  5/6    2,145.15
E1   east  1/4    643.545
E2   east  3/4    1,930.635
===  ====  =====  ================================================

W2 lines up with the channel and the spine centre, where the drop is
expected to be worst.

Grid
~~~~

=========  ====================  ==========  ==================================  ==================
level      layer                 direction   use                                 width / pitch
=========  ====================  ==========  ==================================  ==================
partition  Metal1                horizontal  row rails                           0.44 / 7.56
partition  Metal5                horizontal  straps over the SRAMs               2 / 15
partition  TopMetal1             vertical    straps, also the supply pins        4 / 75.84, and VDD
                                                                                 5 inside the east
                                                                                 edge
top        TopMetal1             vertical    ring at west and east, each rail    13
top        TopMetal2             horizontal  ring at north and south, each rail  4.8
top        TopMetal2             horizontal  straps across the die               20 / 50
top        Metal1                horizontal  spine rails                         0.44 / 7.56
top        TopMetal1             vertical    spine straps in VSS and VDD pairs   4 / at most 75.6
=========  ====================  ==========  ==================================  ==================

Widths and pitches are for each rail, with VDD and VSS straps alternating.
In both levels each via stack from a rail to a TopMetal1 strap has two cuts
in a row. A stack as wide as the strap blocks about nine Metal2 and Metal4
tracks under every strap, which global routing could not spare. Each strap
is centred between two of the 0.48 Metal2 and Metal4 tracks, where a
two-cut pad (0.61 wide) blocks two tracks a layer instead of three, so the
partition's pitch is 79 pairs of tracks. In the
top's spine, once the clock tree is placed, the stacks on the rails of the
large clock buffers (``sg13g2_buf_8`` and ``sg13g2_buf_16``, within 60 um)
and within 60 um of the clock root take four cuts a level from Via1 to
Via4. At 100 um round the root the wider pads stood on the strap pairs at the
tables' north corners, where the routes from the tables' pins turn north
(Top route 7). The west and east columns beside the channel keep two, within
250 of the channel: the west partitions' links run north and south in the
west column, and in the east column the wide stacks of the buffers round the
clock root cut the gcells at the tables' north-east corner, where the routes
round the tables' north end turn, from 27 tracks to 18 (Top route 8). The ring is
2 + 13 + 2 + 13 = 30 with the edge gap at the west and east, where every tap
lands, and 2 + 4.8 + 2 + 4.8 = 13.6 at the north and south, which only close it:
the TopMetal2 straps carry the current across the die. The kit asks 5.0 of
space beside a TopMetal2 line wider than 5.0 over a run of more than 50 (rule
TM2.bR): the north and south rails, which run the die's width 2 apart, are
narrower than that, and the 20 straps stand 5.0 apart. The SRAMs' supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) run north-south on Metal4, and the Metal5
straps cross them. Turned by 90 degrees, the accumulator tables have these
pins running east-west, so TopMetal1 straps every 20 cross them instead,
through stacked vias.

The spine's straps are laid out span by span between the partitions' edges
and the tables' keep-outs, with a VSS and VDD pair 5 inside each end of every
span. A rail that runs on 60 to 70 past its last strap of the same net, as the
regular pitch left at the spine's edges and against the keep-outs, was the
worst spot of the first drop analysis. Where two spans meet at a keep-out's
edge, their end pairs would stand 20 apart over the spine's whole height, and
both pairs' stacks take tracks where the links between the spine's columns
pass round the tables' ends; pairs closer than half of 75.6 are merged into
one between them (Top route 6). Each spine strap is centred halfway between
two of the 0.48 Metal2 and Metal4 tracks, and the two straps of a pair
stand 13 tracks (6.24) apart: a two-cut stack's 0.61 pads then take two
tracks a layer, where one centred on a track takes three within the kit's
spacing (Top route 7). No signal uses TopMetal2, so its straps take 40% of
the layer for each rail.

IR budget
~~~~~~~~~

The specification's limit is 2% of static drop on each rail at 1.25 times
virus power. The drops of the two levels add, so we share it out as 1.4% for
the top (taps to the partition pins and the spine cells) and 0.6% inside a
partition. Static drop is linear in current, and sign-off judges it at virus
power, so the limits there are the shares divided by 1.25:

================  =================  ===============  ==================
level             at 1.25 x virus    at virus power   at 1.20 V
================  =================  ===============  ==================
top               1.4%               1.12%            13.4 mV
partition         0.6%               0.48%            5.8 mV
sum               2.0%               1.6%             19.2 mV
================  =================  ===============  ==================

The supply of 1.20 V is that of the typical corner, at which power and drop
are analysed.

We sized the top's grid with a first-order estimate. For a strap fed at both
ends with a uniform load, the drop in the middle is

::

   dV = j x R_sheet x L^2 / (8 x f)

with ``j`` the current density, ``L`` the strap length (2,540 between the
rings) and ``f`` the share of the layer that the rail covers (0.2). For every
100 mW/mm2 of virus power averaged over the die (0.44 A a rail):

==============================================  ==========
part of the path                                drop (mV)
==============================================  ==========
TopMetal2 straps, ring to spine centre          4.9
east ring, midway between E1 and E2             9.4
west ring, midway between two west taps         4.2
==============================================  ==========

At the spine centre the strap term adds to about the mean of the two ring
terms at mid-height (0 at W2, 9.4 on the east ring), about 9.6 mV in all. The
top's 13.4 mV then holds up to about 140 mW/mm2, or 0.74 W of virus power for
the whole die. The estimate leaves out the current that the mesh shifts
toward the west taps, which lowers the drop, and the vias, which raise it.

Inside a partition the TopMetal1 straps every 75.84 um leave the Metal1 rails
with about 0.14 mV per 100 mW/mm2 (``j x 7.56 x R_M1 x p^2 / 8``, with
``R_M1`` = 0.31 ohm/um), so most of the 5.8 mV goes to the via stacks from
Metal1 to TopMetal1 and to the supply around the SRAMs. That holds between
two straps of a net. The regular pitch left the VDD rails about 70 past their
last VDD strap at the core's east edge, which faces the spine, and a rail fed
from one end drops four times as much as one fed from both over the same
length: every copy's worst drop stood there, beside the ingress (IR hot spots
4). A VDD strap 5 inside that edge now feeds them (IR hot spots 5).

Solved with the ten taps as the only sources, 75 mW in each partition and
about 90 mW in the top's cells (about 42 mW/mm2 over the die), the routed top
drops 10.0 mV at worst on VDD and 9.4 mV on VSS, and 9.2 mV at the spine
centre, so the estimate above is about 2.2 times too low at the spine. The
east taps supply about 70 mA each and the west ones 57 to 63 mA. Each tap's figures
are in the run record Top static drop 1. The sign-off IR run takes the real
virus power. Hot spots are cleared with straps, vias and spread clock
buffers, never with a slower clock or a softer virus, and each spot's drop
before and after the change is recorded, with timing still closed.

Clocking
--------

Tree
~~~~

``clk_core`` enters at the north end of the spine and runs down a trunk of
1,287 to the root at the spine centre, level with the channel and beside the
halo switch. The test clock mux (``clock_mux``) is the root, fixed there by
the macro placement, and selects ``scan_clk`` when ``test_mode`` is 1.

The accumulator tables stand in the middle of the spine and block Metal1 to
Metal4 over 784 of its height, so a wire between the spine's west and east
columns goes round their north or south end. The tree builder groups sinks by
distance alone and does not see that wall: on one layout of release 1.0 a
branch crossed the tables twice and the flat skew read 0.805 ns instead of
0.645. The top's trunk is therefore laid out by script before the tree is
built (``flow/top/clock_trunk.tcl``, from the tree step's first hook). The
root's loads are split by where their pins stand into eight groups, each with
a tap buffer of its own:

- the four partitions' clock pins, each with an ``sg13g2_buf_8`` 10 inside
  the spine beside the pin;
- the registers, clock gates and table clock pins north of the tables, south
  of them, in the column west of them and in the column east of them, each
  group with an ``sg13g2_buf_16`` at the mean place of its loads. A table's
  clock pin lies on its pin edge, so each table hangs on the column that it
  faces.

The script finds every object by query (the root is the ``clk_core`` mux, the
tables are the top's SRAMs and the partitions its ``clu_part`` blocks) and
stops with an error where a group is empty or there are not four partitions.
The builder then builds the tree from the root to the eight taps and the
leaves below each tap, so no leaf net spans the tables. The tree is built
from ``sg13g2_buf_4``, ``_8`` and ``_16`` at most 500 apart. ``scan_clk``
enters at the south end and runs through a buffer at its pin and repeaters
every 400 or less to the root's mux, and from the pin buffer to the mux of
``clk_reg``. ``clk_reg`` clocks only the SPI target and the register side of
the crossing.

In shift mode both trees run on ``scan_clk``, and the ``clk_reg`` tree alone
would reach its registers about 2.6 ns before the ``clk_core`` tree reaches
the top's registers. The crossing would then miss hold in the capture cycle,
and ``spi_miso`` would leave far from the mean clock arrival. Delay cells
(``sg13g2_dlygate4sd2_1``, ten on the layout of Top sign-off 10) at the root
of the ``clk_reg`` tree bring its mean shift-mode latency to that of the
top's ``clk_core`` registers, and hold is repaired in shift mode after the
tree and again in the ECO stage. ``clk_reg`` is asynchronous to ``clk_core``
in operation, so the delay costs nothing there.

Clock gates (``clock_gate``) are used at unit level only. A gate near the root
would add its delay to every register and eat into the insertion limit.

SRAM clock pins
~~~~~~~~~~~~~~~

Every SRAM clock pin is meant to come early. After the tree is built, each
SRAM clock pin moves up the tree onto the first net that has room for one
more load under the fanout limit of 8 (``post_cts.tcl`` of each level): by up
to two buffer stages in the partition and by one at the top. The reason is
the read path: an SRAM's clock-to-output is the longest delay in the design,
and its read data go through logic to registers in the same cycle, while its
address, data and enable pins, which the early clock shortens, have
nanoseconds to spare. Left to the tree builder, an SRAM was clocked as late
as its latest registers and the read path lost 0.3 ns.

- In the partition the queue and table clock pins come about 0.2 to 0.3 ns
  before its earliest registers and 0.55 to 0.58 ns before its latest at the
  slow corner; the partition's worst setup paths are SRAM read paths.
- At the top the two accumulator tables come about 0.1 to 0.2 ns before the
  top's earliest registers. One stage leaves their read paths 0.1 ns or more
  of slack, and keeps the tables later than the partitions' SRAMs, so that
  every sink of the top lies inside a copy's window of arrivals (below).

The early pins are the only reason why the flat skew over registers and SRAM
clock pins is larger than that over registers alone.

Balance between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside a copy of the partition the SRAM clock pins come first and its latest
registers last, about 0.58 ns apart at the slow corner, and the partition's
timing view gives both as the minimum and maximum clock tree paths from its
clock pin. The top's own registers and tables span less than that, so the
flat skew is least, and equals the copy's own, when the top's sinks lie
inside each copy's window: when each copy's latest registers come with the
top's latest registers or up to about 0.1 ns after them. The tree builder
balances the copies' pins against the views' latency with its estimate of
the wires, and routing leaves the top's many leaves later than that estimate
and the copies' single wires hardly so, by up to 0.3 ns. The ECO stage
(``flow/top/eco.tcl``) therefore aligns the copies on the extracted wires at
the slow corner. It reads each copy's latest register as the pin's arrival
plus the view's maximum clock tree path at the pin's transition, times the
SDC's late derate, and aims it at 0.065 ns after the top's latest register
(``ECO_PART_CLOCK_AIM``), the middle of that range; this reading comes up to
0.05 ns later than flat timing of the copy. Each copy gets ``sg13g2_buf_2``
cells in front of its tap buffer while it is more than 0.15 ns early, and
then the sizes of the tap buffer and the buffer next to it that come nearest
the aim; each later routing round of the ECO sizes them again while a copy
is more than 0.015 ns from its aim (Clock tree 1).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The limits are 6.0 ns of insertion delay, from the ``clk_core`` pin to any
register clock pin, and 0.7 ns of skew. We allot the slow corner's delay as
follows:

==========================================  ========  ==========
segment                                     length    allotted
==========================================  ========  ==========
pin to root, along the spine                1,040     1.2 ns
test clock mux at the root                            0.3 ns
root to partition clock pin                 690       1.0 ns
partition pin to registers, unit gates                2.5 ns
reserve                                               1.0 ns
total                                                 6.0 ns
==========================================  ========  ==========

For skew we aim at 0.3 ns within each level and balance the mean arrivals of
the two levels within 0.2 ns, which keeps the flat skew at or below 0.5 ns.
Sign-off measures the top's own registers only, so insertion delay and skew
across both levels are measured flat by the project's insertion-delay script.

Measured flat on sign-off's parasitics of the final layouts (run record Top
sign-off 10), the insertion delay is 4.14 ns at the slow corner and 1.75 ns at
the fast one. The skew is 0.677 and 0.343 ns over registers and SRAM clock
pins, and 0.431 and 0.246 ns over registers alone. The earliest sinks are the
copies' SRAM clock pins and the latest the copies' lane registers, and the
top's registers and tables lie between them (Balance between the levels).

Halo path
~~~~~~~~~

A halo result reaches the neighbour's shadow cache four cycles after its
write-back. It is registered at the partition's output port, once in the halo
switch at the spine centre, and again at the neighbour's input port, and the
fourth cycle writes the shadow cache. Each register-to-register hop between a
partition port and the switch is at most about 800 long (170 across the half
spine and up to 630 along the partition edge), with a full cycle for it.

Port budgets
~~~~~~~~~~~~

The event inputs have 3.0 ns of input delay and the cluster outputs 3.3 ns of
output delay. Port budgets count from the mean clock arrival at the
registers, so the insertion delay does not eat into them:

::

   outputs: 6.666 - 3.3 - 0.2 (setup uncertainty) = 3.17 ns
   inputs:  6.666 - 3.0 - 0.2 = 3.47 ns

The ``evt_*`` registers sit at the north end and the ``clu_*`` registers at
the south end, next to their pins and on short leaves near the mean arrival.
SPI has 16 ns each way on the 40 ns ``clk_reg`` period.

Resets
~~~~~~

The core reset synchroniser sits beside the clock root, and its output is
buffered out to the four partitions' ``rst_n`` and the top's core registers
on paths of equal length, so its release is timed at every register. The
register-domain synchroniser sits with the crossing.

Figures still open
------------------

The current that each tap carries at virus power is not reported. The
insertion delay and skew across both levels are given above (Insertion delay
and skew), and the virus power and the drop in each tap's region and inside
each copy in Killinite-CLU integration notes, sections Virus run and IR
budget, all measured on the current layouts.
