Partition clock tree 2
======================

The wider partition of the macro-row floorplan put the far registers up to
about 2,100 um of wire from the clock pin, and the tree with a buffer every
400 um came out at 1.96 to 2.21 ns of insertion delay. We compared trees on
the same placement before repair, at the slow corner:

==========================================  ================  ======  ======  ================
buffer distance and cells                   insertion delay   skew    levels  WNS before repair
==========================================  ================  ======  ======  ================
300 um, all buffers                         2.19 to 2.44 ns   255 ps  16      -1.48 ns
300 um, sg13g2_buf_4, _8, _16               2.14 to 2.34 ns   198 ps  16      -1.48 ns
300 um, sg13g2_buf_8, _16                   2.01 to 2.26 ns   250 ps  15      -1.49 ns
500 um, sg13g2_buf_4, _8, _16               1.55 to 1.85 ns   293 ps  12      -0.94 ns
700 um, sg13g2_buf_4, _8, _16               1.68 to 1.92 ns   240 ps  11      -1.40 ns
==========================================  ================  ======  ======  ================

With every buffer size allowed the tree builder used small ones on the long
trunks and stacked levels. The same placement gave 2.19 to 2.44 ns at 300 um
here and 1.75 to 2.02 ns in another placement of the same netlist, so a
single setting says little by itself. A buffer every 500 um from the
three strongest sizes gave 1.55 to 1.85 ns here and 1.57 to 1.81 ns on the
other placement, and the shallowest tree with the best slack before repair,
so the flow takes it. The slow-corner skew of 0.29 ns over registers and
SRAMs is within the 0.3 ns that we aim at for each level. The clock gates
still stand about 1.2 ns up the tree from the last register, which the
gated enables pay for and the repair after the tree closed.

The partition's latency enters the top's budget of 6.0 ns, where it had
2.5 ns allotted from the partition pin to the registers.
