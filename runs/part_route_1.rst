Partition route 1
=================

With the macro-row floorplan, the two-cut grid vias, the tree of part_cts_2
and the new layer adjustments, the partition ran from synthesis to GDS and
views with ``make views-clu_part gds-clu_part`` (8 threads). Detailed
routing finished its first pass with 49 antenna violations, which the router
cured with 21 diodes, and ended with no violation. The ECO stage found
nothing below its margins::

   setup 0.309 ns, hold 0.040 ns, 0 slew, 0 capacitance, 0 fanout

The final timing below is on the flow's own extraction (nominal RC), with
each corner and mode in a session of its own, as sign-off reads them:

=============  ============  ===========  ==========
mode, corner   setup WNS     hold WNS     TNS
=============  ============  ===========  ==========
func, slow     +0.31 ns      +0.08 ns     0
func, fast     +2.39 ns      +0.04 ns     0
shift, slow    +18.54 ns     +0.08 ns     0
shift, fast    +19.29 ns     +0.04 ns     0
mbist, slow    +0.31 ns      +0.25 ns     0
mbist, fast    +2.38 ns      +0.08 ns     0
=============  ============  ===========  ==========

No slew, capacitance or fanout limit is broken. The clock reaches the
registers and SRAM pins after 1.45 to 1.80 ns at the slow corner (0.64 to
0.78 ns fast). The skew is 0.35 ns with the SRAM clock pins, which are
reached first, and 0.23 ns over the flops alone.

The four chains hold 1,723, 1,723, 1,723 and 1,720 flops, with 28, 56, 4 and
62 lockup latches. The scan enable reaches every SCE pin through a buffer tree
of fanout 8 at most.

=========================  =================
figure                     value
=========================  =================
die                        1,498.08 x 1,266.30 um
cell area with macros      1,261,938 um2 (67%)
clock buffers              1,650
repair buffers, inverters  11,789, 4,403
antenna diodes             21
router violations          0
global route overflow      6 tracks
runtime, synthesis to GDS  5 min 41 s
=========================  =================

Each stage's time with 8 threads: global placement 36 s, placement repair
5 s, detailed placement and setup repair 16 s, clock tree and repair 59 s,
global route 33 s, detailed route 36 s, final report 8 s, GDS merge 24 s.

Not yet checked here: the flat timing and clock report across both levels,
which need the top's layout, and the scan shift simulation, which needs the
top's chains. The slow corner is read at nominal RC, which sign-off raises by
about 11%.
