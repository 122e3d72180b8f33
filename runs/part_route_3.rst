Partition route 3
=================

The partition was laid out again with the kit's via resistance and
per-corner extraction (Extraction gap 1). The RTL is unchanged.

With the higher via resistance, repair at global route added buffers, and
global routing ended 13 tracks over its adjusted capacity, on Metal2 and
Metal4 between the two lane tables at the west side (x = 0 to 180 um,
y = 540 to 650 um), where Partition route 2 had ended with none. Metal3 ran
at 70% of its capacity. Trials at global route from the same netlist:

=====================================  ===================  ==========
change                                 overflow (tracks)    WNS at GRT
=====================================  ===================  ==========
kit's via resistance                   13                   +0.05 ns
Metal2 reserve 0.35 instead of 0.4     1                    +0.05 ns
placement density 0.58                 1                    +0.01 ns
Metal5 for signals                     0                    +0.48 ns
=====================================  ===================  ==========

Metal5 carries only the straps over the SRAMs in the partition, so it is now
a signal layer elsewhere. Global routing ends with no overflow, and the flow
took 3 minutes 14 seconds on 6 threads to GDS and views.

::

   ECO before: setup -0.498 ns, hold 0.073 ns
   ECO: 269 nets to route again
   ECO after: setup 0.056 ns, hold 0.073 ns

The route stage repairs on estimated wires, and the ECO's per-corner
extraction read 107 endpoints below its 0.05 ns margin, mostly in the lanes'
compare registers. Resizing 109 cells mended them.

==============================  ==================  ==================
figure                          Partition route 2   Partition route 3
==============================  ==================  ==================
global route overflow           0                   0
setup, ECO's extraction         +0.08 ns            +0.056 ns
hold, ECO's extraction          +0.04 ns            +0.073 ns
router violations               0                   0
cell area with SRAMs (um2)      1,246,828           1,225,259
==============================  ==================  ==================

The ECO's figures of Partition route 2 came from the flow's old extraction,
which read up to 22 ps better than sign-off. The die is 1,904,510 um2,
within the locked goal of 1,905,000 um2.

Withdrawn
---------

The partition's whole sign-off on this layout failed two checks. Routing:
signals on Metal5, above the specification's top signal layer (``fail
top_layer: 7801 nets above Metal4``). Slack: one path in lane 1,
``u_lane1.table_word[58]`` to ``u_lane1.compare_key[85]``, at -0.023 ns in
func and mbist modes, which the ECO had read at +0.056 ns. Its last two gates
are a nand4_1 driving 65 fF with a 1.18 ns edge and a nor2b_1 driving 52 fF
with a 0.85 ns edge, and sign-off's extraction gives that first net 7% more
capacitance, which at such an edge is 0.07 ns.
``make extraction-gap-clu_part`` on this layout read the flow up to 0.105 ns
better than sign-off over the 200 worst endpoints. Every other check passed,
DRC and LVS included.

Both led to Partition route 4: Metal5 is no longer a signal layer, and the
ECO now buffers every edge slower than 0.75 ns on paths within 0.15 ns of
the clock (0.105 ns of measured gap and the 0.05 ns margin). On this layout
that step buffered 53 nets and took the ECO's setup from +0.056 to
+0.087 ns.
