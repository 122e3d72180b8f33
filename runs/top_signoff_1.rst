Top sign-off 1
==============

We ran the top's whole sign-off on the layout of Top route 2 with
``signoff run signoff/clu_top.toml -j 12 --record --out build/signoff/clu_top``
at commit 23993de, after the partition's run had passed. It took 22 minutes.
The kit's extra DRC rules are left out at the top (``decks.extra_rules =
false``), and the partitions are checked inside by their own run.

Two earlier starts on the same layout were stopped once they had shown a
fault, and both faults were fixed before this run:

- ``crossings`` found the scan chain that ends in the ``clk_reg`` domain
  ending on ``u_spi.post_wdata[7]``, where the previous layout had ended it
  in ``u_cross``. The entry for that crossing now names the SPI target.
- ``power`` failed ``period/clk_reg``: the virus run copied the core clock
  onto ``clk_reg`` while it loaded tables, although every ``clk_reg`` edge in
  the measured window was 40 ns apart. The locked limits fix the workload as
  ``test=virus``, so the bench's virus run now keeps ``clk_reg`` at 40 ns
  throughout (2 ms of simulated time, 15 s).

Result
------

``SIGNOFF OPEN clu_top (not signed off): 29 passed; open: slack``::

   PASS  crossings    12 of 12 items passed, 226 s
   OPEN  slack        64 of 66 items passed, 242 s
         fail setup/func/slow_1p08V_125C: -0.001325 ns (at least 0), u_acc.acc_table$_DFFE_PP0P_/Q
              to u_acc.u_table_pong.u_macro/A_DIN[9]; 1 of 11900 endpoints miss
   PASS  gatesim      24 of 24 items passed, 497 s
   PASS  power        5 of 5 items passed, 717 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  lvs          11 of 11 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1311 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s

The only open item is the setup path of Top route 2, listed in
``signoff/pending``. The run wrote the top's 20 figures to
``runs/signoff.csv``.

==============================  ==================================
figure                          value
==============================  ==================================
setup slack (slow, func)        -0.0013 ns, 1 endpoint
hold slack (fast, func)         +0.078 ns
hold slack (fast, shift)        +0.042 ns
clock latency, top registers    4.63 ns
clock skew, top registers       0.36 ns
port skew                       0.26 ns
power (virus window)            171.5 mW, of which 4 x 33.14 mW
                                the partitions' own runs
IR drop                         0.364% (4.36 mV), limit 1.12%
coverage                        99.79% lines, 99.39% branches
mutants                         90% (90% in control)
cells, all levels               209,524 (sign-off's count)
top cells placed                40,325 (681,240 um2)
wire length                     3.35 m
router violations, DRC markers  0, 0
==============================  ==================================

Static drop by tap
------------------

The drop is sign-off's (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
of this run), with the five VDD and five VSS pins as ideal sources. Each
tap's figure is the worst pin nearer to that tap than to any other, and the
centre is the worst pin within 100 um of the spine centre (1,779.8,
1,313.6 um). W1 to W3 are the west taps from south to north, E1 and E2 the
east ones.

=======  ==========  ==========
region   VDD (mV)    VSS (mV)
=======  ==========  ==========
W1       3.82        3.34
W2       3.86        3.99
W3       3.65        3.96
E1       4.16        4.10
E2       3.87        4.36
centre   3.85        3.77
=======  ==========  ==========

The worst pins lie in the spine, 90 to 190 um east of its centre, so the
regions of the taps meet there and carry much the same figure. Each
partition copy is one node in this analysis, at its supply pins:

===========  ==========  ==========
copy         VDD (mV)    VSS (mV)
===========  ==========  ==========
u_part_nw    3.31        3.58
u_part_ne    2.57        3.44
u_part_sw    2.95        2.72
u_part_se    2.52        2.57
===========  ==========  ==========

The partition's own sign-off adds 1.96 mV inside it at the activity of
``u_part_nw``, so the worst copy stands at about 5.5 mV (0.46%) from the
taps to its cells. The drop inside the other three copies at their own
activity was not computed.
