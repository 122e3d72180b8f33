Top static drop 1
=================

``flow/top/ir_drop.tcl`` solves the top's grid at the typical corner with the
ten taps as the only sources (``make ir-clu_top`` on the routed top). The
current is an estimate: 75 mW for each partition, drawn through its TopMetal1
supply pins, and the top's own cells at a uniform activity of 0.2, which gave
88 to 101 mW. That is 390 mW in all, well above the 70 to 75 mW of the whole
die that the power check reads from the synthesized netlists, so the drop
below is a bound and not the sign-off figure.

First solve
-----------

On the first placement, with the grid as planned (TopMetal2 straps 10 um wide
at 50 um, spine straps every 75.6 um from the core's edge, stacks as wide as
the straps), the drop was three times the budget of 13.4 mV::

   VDD  worst drop 41.85 mV at u_sort.g_entry\[10\].u_gate.u_cell (1542.0, 419.9)
   VSS  worst drop 40.30 mV at u_acc.u_stage_gate.u_cell (1597.5, 1391.4)

The drop along single rows showed where it came from. The worst cells sat
on rails that ran 60 to 70 um past their last strap of the same net, at the
spine's edges and against the tables' keep-outs, where the first VDD strap of
the regular pitch fell far inside the span. Away from them the spine and the
partitions sat at 10 to 11 mV, of which the TopMetal2 straps between the rings
and the spine were most.

Fixes
-----

1. The spine's straps come in VSS and VDD pairs, laid out span by span between
   the partitions' edges and the tables' keep-outs, with a pair 5 um inside
   each end of every span and the rest at most 75.6 um apart. pdngen dropped a
   strap 3 um from the partition edge, so the gap is 5 um.
2. The TopMetal2 straps are 20 um wide at the same 50 um pitch, 40% of the
   layer for each rail. No signal uses TopMetal2.
3. The stacks from the rails to the straps take two cuts in a row, for the
   routing of the spine (see the record of the first global route). Their
   resistance was no limit here.

Figures
-------

Drops in mV. The centre is the worst pin within 100 um of the spine centre.
The first row is the placed design with its clock nets unbuffered, the others
have the clock tree.

=====================================  =========  =========  ==========
grid                                   VDD worst  VSS worst  centre
=====================================  =========  =========  ==========
as planned, placed                     41.85      40.30      22.4, 33.7
pairs across the spine, 20 um straps   18.50      14.51      9.7, 9.5
pairs in every span, 20 um straps      11.54      10.48      10.1, 9.8
the same, routed, 500 um spine         10.04      9.44       9.2, 8.4
=====================================  =========  =========  ==========

Each tap on the routed design (``make ir-clu_top``; the worst drop is over the
pins nearer to that tap than to any other):

=====  ==========  ===============  ==========  ===============
tap    VDD (mA)    VDD worst (mV)   VSS (mA)    VSS worst (mV)
=====  ==========  ===============  ==========  ===============
W1     63.0        9.09             61.5        8.72
W2     56.6        10.04            59.4        9.21
W3     62.2        8.86             62.5        9.03
E1     71.0        9.68             69.8        8.62
E2     69.5        9.37             69.3        9.44
=====  ==========  ===============  ==========  ===============

The worst VDD spot is a cache register 120 um east of the spine centre
(1901.3, 1341.4), and the worst VSS spot a clock buffer at (1987.2, 1565.2).
The east taps carry more current than the west ones although the west edge
has three taps, because the two east taps are the only feed of the east half.

The solver takes each partition's 75 mW as it comes through its supply pins
and does not see the drop inside it, which the partition's own budget covers.
The drop was not solved with the virus run's activity here; sign-off does
that.
