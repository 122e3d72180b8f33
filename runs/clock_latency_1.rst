Clock latency 1
===============

Top sign-off 1 reported a clock latency of 4.63 ns at the top's registers,
while the flat clock script gave 3.98 ns as the largest insertion delay over
both levels at the slow corner. A flat maximum below one level's latency
cannot be right, so we timed the same netlists both ways (layouts of Top
route 2 and Partition route 2).

Cause
-----

The two figures measured different things:

- Mode and clock. Sign-off's ``clock_latency_ns`` is the largest mean
  arrival over its modes, which is ``scan_clk`` in shift mode at the slow
  corner. That clock enters at the south pin and runs through the scan trunk
  and the test clock mux before the tree. The flat script measured
  ``clk_core`` in func mode only.
- Statistic. Sign-off takes the mean arrival of the top's own registers, with
  the partitions as timing models. The flat script took the largest late
  arrival over every register and SRAM clock pin of both levels.
- Parasitics. The flat script read the flow's SPEF. Sign-off's reads the slow
  corner with 12% more wire capacitance (Extraction gap 1), which added
  0.18 ns at the top registers.

The 5% late derate was already in the flat script's figures, since it reads
the project's SDC, and the SDC sets no source latency.

Fix
---

The flat scripts now read sign-off's own SPEF of each level
(``TIMING_PARASITICS = signoff``, with ``flow`` for earlier stages), one
session for each mode and corner. The clock report prints the earliest and
latest sink with its kind (top or partition, register or SRAM clock pin),
the skew with and without the SRAM clock pins, and the top registers' mean
arrival as sign-off takes it.

Result
------

=============================================  ==============  ==============
figure (slow corner)                           before          after
=============================================  ==============  ==============
top registers' mean arrival, func, clk_core    3.581 ns        3.765 ns
the same in shift mode, scan_clk               --              4.634 ns
sign-off's clock latency (shift mode)          4.63 ns         4.63 ns
largest insertion delay, func                  3.978 ns        4.147 ns
skew with SRAM clock pins                      0.663 ns        0.620 ns
skew over registers                            0.462 ns        0.380 ns
=============================================  ==============  ==============

With sign-off's parasitics, the flat script's shift-mode mean at the top's
registers is 4.634 ns, and sign-off's is 4.63 ns. At the fast corner they
are 2.013 and 2.012 ns.

The SRAM clock pins set the wider skew on purpose. The clock tree step
moves each SRAM's clock pin up to two buffer stages toward the root, because
an SRAM's read path binds while its address and data pins have nanoseconds
to spare (Floorplan notes, section Insertion delay and skew). The earliest
sink is the output queue's clock pin of ``u_part_se`` at 3.527 ns, and the
latest a top BIST register at 4.147 ns. Over registers alone, the skew is
0.380 ns, from ``u_part_se/u_lane1.changed`` (3.767 ns) to the same top
register. Both figures are held to the specification's 0.7 ns.

The figures of the final layouts are in the README, from the closing
sign-off run.
