IR hot spots 5
==============

The fifth round on the drop under the power virus. IR hot spots 4 left each
partition copy's own drop unchanged (2.21 to 2.33 mV inside the copy), and
that was the largest part of the worst path on the die, from the taps to
``u_part_se``'s cells (4.59 mV, 23.9% of the budget).

Cause
-----

The partition's TopMetal1 straps stand every 75.6 um for each rail, VSS
first at 20 um from the core's west edge and VDD 37.8 um after it. The core
is 1,489.92 um wide, so the last VDD strap stands at 1,418.6 um and the VDD
rails run on about 70 um past it to the core's east edge, which faces the
spine. A rail fed from one end drops four times as much as one fed from both
ends over the same length, and the ingress, whose registers take every
event word, sits along that edge: every copy's worst VDD drop stood there,
at ``u_ingress.write_data[29]`` (IR hot spots 4). The VSS rails end 34 um
past their last strap there.

Change
------

A net whose rails run on for more than half the pitch past its last strap at
the east edge gets one more strap, 4 um wide and 5 um inside the edge
(``flow/part/pdn.tcl``). Only VDD qualifies. The strap is also a supply pin
of the partition, and the top's TopMetal2 straps join it as they join the
others.

=======================================================  ================================================
trial (the partition from its floorplan, 6 threads)      partition global route, tracks over
=======================================================  ================================================
none (Partition sign-off 6)                              0
VDD straps 5 um inside both the west and east edges      4 after the first pass and after the repairs,
                                                         all in the band between the SRAM rows at the
                                                         west edge (x 0 to 130 um)
VDD strap at the east edge only                          2, at x = 626 to 634 um in the middle of the
                                                         partition; adopted
=======================================================  ================================================

The west edge has the SRAMs, and its rails start 58 um before their first
VDD strap, but the drop there was low, and its strap cost tracks in the band
between the SRAM rows, where the lanes' links pass. The two tracks of the
adopted layout stand on the column of a VSS strap far from the new strap;
they stand in ``signoff/pending``.

On the trial, the drop maps at each copy's own virus activity (a power run
on the trial's netlist) read 1.52 mV inside the worst copy, and the
partition's and the top's slack and electrical checks passed. The top was
placed again against the partition's new views, and its closing run is Top
sign-off 7 (which also has the top's own changes of Top route 6).

Before and after
----------------

From ``make ir-maps`` at virus power, Top sign-off 6 before and Top sign-off
7 after, with the share of the 19.2 mV that 2% at 1.25 times virus power
leaves.

=====================  ====  ===============  ===============  ==============================================
spot                   rail  before mV         after mV         worst cell after
=====================  ====  ===============  ===============  ==============================================
worst copy, inside     VDD   2.33 (12.2%)     1.53 (8.0%)      ``u_part_ne``, clock buffer beside lane 0
worst copy, inside     VSS   2.22 (11.6%)     1.41 (7.3%)      ``u_part_se``, clock buffer beside lane 0
worst copy, at pins    VDD   2.26             2.16             ``u_part_se``
worst copy, from taps  VDD   4.59 (23.9%)     3.68 (19.2%)     ``u_part_ne`` and ``u_part_se``
top, worst             VDD   3.31 (17.2%)     3.67 (19.1%)     ``clkbuf_leaf_13__00957_``, (1,699.2, 1,161.0)
top, worst             VSS   3.40 (17.7%)     3.54 (18.4%)     ``u_acc.queue[77]``, (1,701.7, 1,156.3)
accumulator tables     VDD   3.17 (16.5%)     3.52 (18.3%)     ``FILLER_302_3536``, (1,728.0, 1,160.5)
accumulator tables     VSS   3.26 (17.0%)     3.49 (18.2%)     ``FILLER_302_3536``, (1,728.0, 1,156.7)
spine centre           VDD   2.95 (15.4%)     3.20 (16.7%)     ``rebuffer11889``, (1,713.2, 1,341.6)
spine centre           VSS   2.88 (15.0%)     3.36 (17.5%)     ``_36168_``, (1,713.2, 1,346.4)
tap W1                 VDD   2.88             2.81
tap W2                 VDD   3.27             3.67
tap W3                 VDD   2.96             2.90
tap E1                 VDD   3.31             3.54
tap E2                 VDD   2.88             3.04
=====================  ====  ===============  ===============  ==============================================

Sign-off's IR check reads the partition at 0.131% (1.57 mV) against 0.163%
(1.95 mV), and the top at 0.279% (3.35 mV) against 0.268% (3.21 mV). The
worst drop from the taps to any cell of the die fell from 4.59 to 3.68 mV.

Not cleared
-----------

- The top's own spots rose by 0.14 to 0.48 mV, but for the pins near taps
  W1 and W3, which fell by 0.06 and 0.07 mV. The top's worst now stands in
  the west column beside the ping table's north end, at a large leaf buffer
  of the clock tree, between the spine's strap pairs at 1,656.4 and 1,727.2
  um, 71 um apart. On Top sign-off 6 two pairs stood 20 um apart at the
  keep-out's edge there; merging them (Top route 6), for the global route's
  sake, left the rails beside the tables' north-west corner with the longest
  span between pairs. Every spot stays within its share of the
  budget, and the top's sign-off IR within its limit (0.279% against 1.12%).
- The partition's global route now ends 2 tracks over its adjusted capacity
  (0 before), and the top's 20 (73 before).
