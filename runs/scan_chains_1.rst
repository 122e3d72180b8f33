Scan chains 1
=============

Top sign-off 8 read the top's setup slack as 0.000 ns in the func and mbist
modes at the slow corner: the lockup latch ``scan_lockup_top_105`` after
``u_part_se/scan_out[3]`` borrowed 0.23 ns of its open half period. The same
layout needed a ``[[crossing]]`` entry that named the register ending the
``clk_reg`` chain (``u_spi.miso_shift``), which had moved with each layout.

Cause
-----

Both levels stitched their chains as one tour of all scan flops, branch by
branch from the first ``scan_in`` pin, cut into equal pieces. A chain then
began and ended wherever its piece of the tour lay. On the layouts of Top
sign-off 8 the floorplan check below read these distances from each chain's
first or last flop to the pin that it meets:

==========  ===========  ==================  ============================================
level       chain ends   over 100 um         farthest
==========  ===========  ==================  ============================================
partition   8            7                   2,363 um, chain 3's last flop to ``scan_out[3]``
top         16           16                  2,594 um, the first flop after ``u_part_se/scan_out[3]``
==========  ===========  ==================  ============================================

The partition's chain 3 ended in the lane 0 array at the north-west corner,
so its ``scan_out[3]`` path took 2.5 ns inside the partition before it
reached the top's latch. At the top, the ``clk_reg`` flops were appended to
the last piece and so closed one chain, on whichever of them the tour
reached last.

Fix
---

Stitching now takes each chain's ends first (``flow/common/scan_chains.tcl``,
shared by both levels): the flop nearest the pin that starts the chain and,
among the flops that may end one, the flop nearest the pin that ends it. The
other flops are toured by clock branch as before, cut into equal pieces, and
each piece joins the pair of ends that it reaches most closely, in the
shorter direction. At the top only ``clk_core`` flops start or end a chain,
so the 206 ``clk_reg`` flops lie inside chains, each segment between two
lockup latches, and no ``clk_reg`` register drives a ``scan_out`` port on any
layout. The ``[[crossing]]`` entry for the ``scan_out`` ports is removed: with
it gone, sign-off's crossings check passed on the top of the default
placement (11 of 11 items), since paths into a flop's scan data pin are scan
paths, which the check leaves to the scan shift simulation.

The floorplan check (``scripts/check_floorplan.py``, item "chain ends at
pins") traces every chain in the placed DEF and holds each flop that starts
or ends a stretch of chain within 100 um of its pin: the level's
``scan_in`` and ``scan_out`` ports, and at the top also the ``scan_out`` pin
of the partition that the chain leaves (from the partition's LEF, turned
with the instance). Its failing case (``tests/cases/floorplan_bad``) has a
chain whose last flop stands 1,038 um from ``scan_out[0]``, and the check
failed on it, as it did on both layouts of Top sign-off 8 (table above).

Result
------

The layouts of Top sign-off 8 (release 1.0) before, and the closing layouts
of this release (Partition sign-off 9, Top sign-off 9, commit 393c80c) after,
read by the floorplan check (83 of 83 items passed):

==========================  ================  ================
figure                      partition         top
==========================  ================  ================
farthest chain end, before  2,363 um          2,594 um
farthest chain end, after   36.0 um           54.3 um
chain ends over 100 um      7 of 8, then 0    16 of 16, then 0
lockup latches, before      155               107
lockup latches, after       163               119
chain lengths, after        1,722 to 1,723    678 to 679 (top's own flops)
==========================  ================  ================

On the closing layout no lockup latch borrows. The top's sign-off setup
slack, +0.035 ns at the slow corner, is the path from ``u_part_ne``'s
``scan_out`` to the lockup latch after it, which it reaches before the latch
opens, with no time borrowed (Top sign-off 9).

A later fault
-------------

The second closing invocation of this round (commit fa18b84) failed the
top's crossings check, with two items::

   fail synchroniser/u_cross.request: u_cross.request to u_cross.u_request_sync.stage1: stage 1 of 2 (u_cross.u_request_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_top_83, u_cross.u_request_sync.q
   fail reset/rst_core_n: rst_reg_n to u_rst_reg.stage1: stage 1 of 2 (u_rst_reg.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_top_85, u_rst_reg.stage2

With the ``clk_reg`` flops inside chains, a run of them can end ahead of a
lockup latch, and a latch's data pin is no scan pin, so the flop ahead of it
feeds the latch in every mode. The stitching only kept a chain's last flop
off a synchroniser's first stage. The top's stitching now keeps every flop
that may be such a stage (its output feeds only other flops' data pins) off
the start of a chain and off the place ahead of a latch, by swapping it with
the last other flop of its run on the same branch (``scan_latch_safe`` in
``flow/common/scan_chains.tcl``, commit 393c80c). On the placement of the
closing run the latch that had followed ``u_cross.u_request_sync.stage1`` now
follows its second stage, and crossings passed 11 of 11 (Top sign-off 9).
The partition has no synchroniser and keeps its stitching. The floorplan
check does not test this rule; sign-off's crossings check does.
