Static drop maps 1
==================

Sign-off's IR check solves the partition at the virus activity of
``u_part_nw`` alone and gives every copy at the top that copy's power. Its
configuration has no setting that names another copy (a ``[power]`` key for
the instance is refused as an unknown setting), so we solve each copy at its
own activity with our own script, ``scripts/ir_maps`` and
``scripts/ir_maps.tcl`` in the router's shell.

The layouts are those of Partition sign-off 2 and Top sign-off 1 (the same
DEFs), copied aside before the run. The activity is the power check's virus
run on the final netlists of both levels (``make power POWER_STAGE=6_final``,
window 1,566,413 to 1,590,478 ns, as sign-off's), which holds every pin of
every copy. We ran::

   make ir-maps THREADS=2 CHECKS=build/h_ir/checks \
       IR_MAPS_PART=build/h_ir/inputs/clu_part IR_MAPS_TOP=build/h_ir/inputs/clu_top \
       IR_MAPS_PART_LIB=build/h_ir/inputs/clu_part/clu_part_typ_1p20V_25C.lib \
       IR_MAPS_ACTIVITY=build/h_ir/inputs/virus_pins.saif

It took one minute. Plain ``make ir-maps`` reads the current layouts and
activity and writes the pictures in ``doc/images/ir``, which are made by it
and by nothing else.

Method
------

- Both levels are solved at the typical corner (1.20 V, 25 C) with the
  level's SPEF and the functional SDC, clocks propagated.
- The layer resistances are set to the technology LEF's, as sign-off sets
  them. The databases hold the flow's own values (Metal1 1.37 against
  0.135 ohm/sq, Via1 to Via4 2 against 20 ohm), and the log lists both.
- Partition: each copy's activity is read at ``clu_tb/dut/u_part_*``, and
  the grid is fed over its TopMetal1 supply pins, as sign-off feeds it.
- Top: the top's own cells and tables take the activity at ``clu_tb/dut``,
  each copy is a current sink of its own power from the partition solve,
  and the grid is fed at the ten taps.
- Drops are at virus power, as sign-off judges them. The share is that of
  the specification's 2% at 1.25 times virus power (24 mV, or 19.2 mV at
  virus power). Of it, the top's limit takes 1.4% and the partition's 0.6%.

==========  ========  ========  ========
instance    power     SRAMs     pins with
            (mW)      (mW)      activity
==========  ========  ========  ========
u_part_nw   29.85     8.58      99.8%
u_part_ne   30.74     8.58      99.8%
u_part_sw   30.56     8.58      99.8%
u_part_se   28.99     8.58      99.8%
clu_top     30.98     3.40      97.5%
die         151.12
==========  ========  ========  ========

Sign-off counted 33.14 mW for every copy and 39.0 mW for the top's own
cells (171.5 mW in all), from its own run of the same test.

Worst drops
-----------

Places are in um on the die. A copy's place is taken from its own layout
through its placement, mirrored for the east pair.

==========  ====  =======  =====  ==================  =====================================  ======
instance    rail  drop mV  % of   place (x, y)        block                                  share
                           1.2 V
==========  ====  =======  =====  ==================  =====================================  ======
clu_top     VDD   4.08     0.340  1,995.5, 1,372.5    spine, east edge, 40 north of the      21.2%
                                                      channel (cell ``_24905_``), W2 region
clu_top     VSS   4.17     0.347  1,990.5, 1,376.2    the same spot                          21.7%
                                                      (``u_acc.buffer[99]``), W2 region
u_part_nw   VDD   2.31     0.192  1,516.7, 2,376.5    ingress, spine-side edge, 85 below     12.0%
                                                      the input queue
u_part_nw   VSS   2.22     0.185  606.7, 2,432.4      clock buffer 100 below the lane 0      11.6%
                                                      table
u_part_ne   VDD   2.32     0.193  2,042.9, 2,376.5    ingress, as in ``u_part_nw``           12.1%
u_part_ne   VSS   2.22     0.185  2,953.0, 2,432.4    clock buffer below the lane 0 table    11.6%
u_part_sw   VDD   2.32     0.194  1,516.7, 1,066.5    ingress, as in ``u_part_nw``           12.1%
u_part_sw   VSS   2.22     0.185  606.7, 1,122.4      clock buffer below the lane 0 table    11.5%
u_part_se   VDD   2.34     0.195  2,042.9, 1,066.5    ingress, as in ``u_part_nw``           12.2%
u_part_se   VSS   2.21     0.184  2,953.0, 1,122.4    clock buffer below the lane 0 table    11.5%
==========  ====  =======  =====  ==================  =====================================  ======

From the taps to a copy's cells, the drop is the top's drop at the copy's
supply pins plus the copy's own worst drop inside:

==========  ====  ============  ======  =======  =====  ======
copy        rail  top at pins   inside  sum mV   % of   share
                                                 1.2 V
==========  ====  ============  ======  =======  =====  ======
u_part_nw   VDD   2.53          2.31    4.83     0.403  25.2%
u_part_nw   VSS   2.40          2.22    4.62     0.385  24.1%
u_part_ne   VDD   2.67          2.32    4.99     0.415  26.0%
u_part_ne   VSS   2.55          2.22    4.77     0.397  24.8%
u_part_sw   VDD   2.52          2.32    4.84     0.404  25.2%
u_part_sw   VSS   2.39          2.22    4.60     0.384  24.0%
u_part_se   VDD   2.64          2.34    4.98     0.415  25.9%
u_part_se   VSS   2.52          2.21    4.74     0.395  24.7%
==========  ====  ============  ======  =======  =====  ======

Every drop is within its level's share, and the worst path (``u_part_ne``
VDD, 4.99 mV) takes 26% of the budget. The script ends with
``PASS every drop within its share of the budget``.

Hot spots
---------

- Spine centre, the pins within 100 um of (1,779.8, 1,313.6), beside the
  clock root at (1,783.0, 1,312.1) and the halo switch, whose cells are
  centred at (1,786.8, 1,394.5): 4.00 mV on VDD at a clock buffer at
  (1,846.3, 1,265.8) and 3.79 mV on VSS at one at (1,866.7, 1,232.6), 20.8%
  and 19.7% of the budget.
- Accumulator tables, the pins within 20 um of the two tables (x 1,714 to
  1,845, y 448 to 1,233): 4.04 mV on VDD at (1,697.8, 956.1), 16 um west of
  ``u_table_ping``, and 3.99 mV on VSS at (1,861.2, 589.9), 16 um east of
  ``u_table_pong``, 21.0% and 20.8%.
- Each copy: the worst VDD pin is the same ingress register in every copy
  (2.31 to 2.34 mV), and the worst VSS pin the same clock buffer (2.21 to
  2.22 mV). The copies' own activity moves their drop by at most 0.03 mV,
  because their power differs by 6% at most and the SRAMs draw the same
  8.58 mW in each. The east copies carry 0.12 to 0.15 mV more from the top,
  which only E1 and E2 feed.
- Worst tap region: W2 on both rails, counting each pin to its nearest tap
  as Top sign-off 1 does. Its worst pin is the top's worst spot in the
  spine, because W2's region reaches across the spine at the channel.

=====  ========  ========
tap    VDD (mV)  VSS (mV)
=====  ========  ========
W1     3.65      3.37
W2     4.08      4.17
W3     3.45      3.40
E1     3.98      4.08
E2     3.67      3.59
=====  ========  ========

Pictures
--------

Each map gives the worst drop in each pixel, with the macros in grey, the
worst pin ringed and the scale in mV. The top's map fills each copy with the
top's drop at its supply pins and marks the taps. The copies' maps share one
scale and are drawn as the partition is laid out (the east copies are
mirrored on the die).

.. image:: ../doc/images/ir/clu_top_VDD.png
.. image:: ../doc/images/ir/clu_top_VSS.png
.. image:: ../doc/images/ir/u_part_nw_VDD.png
.. image:: ../doc/images/ir/u_part_nw_VSS.png
.. image:: ../doc/images/ir/u_part_ne_VDD.png
.. image:: ../doc/images/ir/u_part_ne_VSS.png
.. image:: ../doc/images/ir/u_part_sw_VDD.png
.. image:: ../doc/images/ir/u_part_sw_VSS.png
.. image:: ../doc/images/ir/u_part_se_VDD.png
.. image:: ../doc/images/ir/u_part_se_VSS.png

Against sign-off
----------------

With sign-off's own instance powers (its power check's ``instances.tsv``)
in place of ours, the same sessions give higher drops than sign-off's runs
on the same layouts:

=========================  ==========  ==========
solve                      ours (mV)   sign-off
=========================  ==========  ==========
partition, VDD             2.38        1.96
top, VDD                   4.66        4.16
top, VSS                   4.76        4.36
=========================  ==========  ==========

The maps therefore read 0.4 to 0.5 mV above sign-off's figures, which the
margins above cover. The top's node for each copy also lands differently:
2.86 to 3.04 mV on VDD here at 33.14 mW each, against 2.52 to 3.31 mV in
Top sign-off 1.

Not checked
-----------

- The top ties each copy's supply pins into one node, and the copy's solve
  holds all of them at the supply. The sum above adds the worst of both, and
  the drop along a copy's own pins at the top is not seen.
- Only the virus window at the typical corner was solved. Current density
  and the drop of other tests were not looked at.
- The cause of the gap to sign-off's solver was not found.
- The script was seen to fail on a missing activity file (``make
  ir-maps-rejects-missing-activity``, now one of the check cases) and on
  the simulation's net SAIF in place of the pin SAIF, which gave activity to
  0.2% of the pins.
