Clock tree 1
============

Release 1.0's flat clock report (Top sign-off 8) read 0.645 ns of skew over
registers and SRAM clock pins at the slow corner, against the limit of 0.7,
and one earlier layout had read 0.805 ns because a branch of the top's tree
crossed the accumulator tables twice. The aim of this round was 0.6 ns or
less with the SRAM pins, on the closing layout and on two other placement
draws.

Cause
-----

Two things set the flat skew beyond the partition's own window of clock
arrivals, which is about 0.58 ns from its earliest SRAM clock pin to its
latest register at the slow corner:

- The tree builder groups sinks by distance and does not see that the tables
  block Metal1 to Metal4 over 784 um of the spine, so a leaf net could join
  sinks on both sides of the tables by a wire round their end. With the
  builder's tree alone, the top's own registers spread over 0.23 to 0.34 ns.
- The copies' clock pins were balanced against one another, not against the
  top. The builder sets them against the partition view's latency with its
  estimate of the wires; after routing the top's many leaves come later than
  that estimate and the copies' single wires hardly so. On the trial layouts
  below, the copies' latest registers came 0.03 to 0.38 ns before the top's
  latest registers, which pushed the copies' SRAM pins that much earlier than
  the top's latest sink.

Fix
---

- A trunk laid out by script before the tree (``flow/top/clock_trunk.tcl``,
  from the tree step's first hook): a tap buffer beside each partition's
  clock pin and one at the mean place of the loads in each of the spine's
  four regions round the tables (north, south, west column, east column),
  each region's loads moved onto its tap. The builder then builds from the
  root to the eight taps and below each tap, so no leaf net spans the
  tables.
- The tables' clock pins move up the tree by one stage instead of two
  (``flow/top/post_cts.tcl``), so that they stay later than the copies' SRAM
  pins. Their read paths keep 0.10 to 0.33 ns of slack on the three draws
  (estimated wires), against 0.28 to 0.34 ns with two stages on the default
  draw.
- The ECO stage aligns each copy with the top's latest register on the
  extracted wires (``flow/top/eco.tcl``): the copy's latest register is read
  as its pin's arrival plus the view's maximum clock tree path at the pin's
  transition, times the SDC's late derate, and aimed at 0.065 ns after the
  top's latest register, with buffers in front of the tap while a copy is
  more than 0.15 ns early and the sizes of the tap and the buffer next to it
  chosen for the rest; each later routing round sizes them again while a
  copy is more than 0.015 ns off. This reading comes 0.02 to 0.05 ns later
  than flat timing of the copy, and the aim keeps the copies inside the range
  (0 to about 0.1 ns after the top's latest register) in which the flat skew
  is the copy's own window.

Trials
------

Every trial ran the top from the floorplan to the end of the ECO on 4
threads (the release 1.0 runs on 3), with the partition of Partition route 5,
on the default draw (seed 1) and seeds 2 and 3. Flat skew comes from the
project's clock report at the slow corner, with the ECO's last extraction of
each level (the flow's capacitance scale for the slow corner), over
registers and SRAM clock pins (registers alone in brackets).

===================================================  =================  =================  =================
setting                                              seed 1             seed 2             seed 3
===================================================  =================  =================  =================
release 1.0: builder's tree, copies balanced         0.960 (0.694)      0.701 (0.435)      0.699 (0.433)
trunk, copies balanced                               0.737 (0.470)      0.657 (0.391)      0.619 (0.353)
trunk, copies aligned with the top, tables 2 stages  0.619 (0.352)      0.650 (0.384)      0.653 (0.387)
trunk, copies aligned, tables 1 stage (adopted)      **0.596 (0.355)**  **0.589 (0.339)**  **0.590 (0.324)**
===================================================  =================  =================  =================

With the tables two stages early, the tables' pins came 0.46 to 0.60 ns
before the top's latest register, on two draws as early as the copies' SRAM
pins, so a copy aligned a little late or early added to the skew. One stage
leaves the tables 0.42 to 0.51 ns before the top's latest register, inside
the copies' window.

On the adopted rows the top's own registers spread over 0.25 to 0.33 ns, the
four copies' latest registers lie within 0.017 ns of each other, and the
ECO's setup after its last round was +0.054, -0.008 and +0.067 ns on the
three draws. The -0.008 ns of seed 2 is a reset recovery path from the core
reset synchroniser to the sorter, unrelated to the clock pins.

Result
------

The closing run (commit 393c80c, Top sign-off 9) has the closing partition,
whose ECO target was raised (Flat timing 2), and the east column's two cuts
(Top route 8). Its flat clock report, on sign-off's extraction:

==========================================  ================  ================
figure                                      Top sign-off 8    Top sign-off 9
==========================================  ================  ================
skew, registers and SRAM pins, slow         0.645 ns          **0.597 ns**
skew, registers alone, slow                 0.343 ns          0.328 ns
skew, registers and SRAM pins, fast         0.317 ns          0.298 ns
insertion delay, slow                       3.893 ns          4.109 ns
copies' latest registers after the top's    --                +0.067 to +0.083 ns (ECO)
==========================================  ================  ================

The earliest sink is a copy's SRAM clock pin (3.511 ns) and the latest a
copy's lane register (4.109 ns); the top's registers run from 3.798 to
4.066 ns and its tables from 3.696 to 3.724 ns, inside that window. The
insertion delay rose by 0.22 ns, since the copies now wait for the top's
latest registers, and stays well within the 6.0 ns limit. The copies' later
clocks also take time from the paths out of a partition: the top's worst
setup path at sign-off, +0.035 ns, runs from ``u_part_ne``'s ``scan_out`` to
the lockup latch after it (Top sign-off 9).
