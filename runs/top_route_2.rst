Top route 2
===========

The top was laid out again against the partition's final views, with the
reset fix in the top's clock gates (RTL) and the accumulator tables 2.4 um
apart (NW.b1 between their wells). Placement, clock tree and routing took
20 minutes on 4 threads and were repeated exactly in each run below, so
only the ECO stage changed between them.

First route
-----------

The ECO found shift-mode hold missed at the crossing and repaired it with
270 delay cells, and the flow's final report then read setup +0.078 ns.
Sign-off's slack check on that layout read otherwise::

   ECO before: setup 0.106 ns, hold 0.095 ns
   ECO before: shift hold -0.212 ns
   fail setup/func/slow_1p08V_125C: -0.10576 ns, u_acc.queue[50]$_DFFE_PP0P_/Q to
        u_acc.u_cache.g_line[0].stored_sums[36]$_DFF_PP0_/D; 4 of 11900 endpoints miss

We found three causes:

- Extraction. The flow's timer with sign-off's SPEF read the same path at
  -0.107 ns, against +0.205 ns with the flow's own SPEF. Total net
  capacitance agrees, but the clock buffers read 5 to 10% slower on
  sign-off's wires. We first suspected the rules file, but the platform's
  ``rcx_patterns.rules`` is a link to the kit's ``IHP_rcx_patterns.rules``,
  so the difference lies in the router's extractor.
- A slow edge. All four misses pass one xor2_1 that drives 137 fF over a
  long wire with a 1.6 ns edge. Repair left it, since the flow read the
  path with margin.
- Order. The ECO judged functional setup before it placed the shift-mode
  hold pads. Those pads sit behind the crossing's muxes, on the functional
  path from ``core_busy`` as well (four delay cells, 2.2 ns, on
  ``u_cross.core_addr``), and took functional setup from +0.106 to
  +0.024 ns unseen.

Fixes
-----

- The ECO places the shift-mode hold pads first, then judges and repairs
  the functional misses, with the setup margin raised to 0.35 ns at the top
  (the gap measured above is 0.31 ns). Shift-mode hold is checked once more
  at the end and repaired where the functional repairs took it back.
- On paths within the setup margin, a driver with an edge slower than
  1.0 ns (ECO_SLOW_EDGE) gets a buffer after it. On this layout that was
  only the xor2_1. A trial session that buffered every wire over 500 um
  had put that path at +0.38 ns on sign-off's wires, but worsened the
  rest, so only slow edges on near-critical paths get a buffer.
- The ECO routes again while the router leaves violations (one short on
  Metal4 was left after the first call, and extraction refused the layout).
- The flat timing check read the kit's copy of the cell Liberty, which
  differs from the platform's copy that the flow and sign-off use, and read
  ``u_cross.core_addr[5]`` at -0.167 ns where the flow's timer read
  +0.134 ns. It now reads the platform's copy.

Result
------

===============================  ==============  ==============
figure                           first route     final route
===============================  ==============  ==============
setup, flow's extraction         +0.078 ns       +0.119 ns
hold, flow's extraction          +0.081 ns       +0.080 ns
shift-mode hold, flow            +0.105 ns       +0.104 ns
setup, sign-off (slow)           -0.106 ns       -0.0013 ns
endpoints missing, sign-off      4               1
hold, sign-off                   +0.043 ns       +0.042 ns
flat setup (slow)                -0.224 ns       +0.075 ns
flat hold (fast)                 +0.037 ns       +0.064 ns
insertion delay, flat (slow)     4.003 ns        3.978 ns
skew, flat (slow)                0.668 ns        0.663 ns
===============================  ==============  ==============

The first route's flat figures were read with the kit's Liberty, the final
route's with the platform's. The final layout has 40,325 standard cells
(681,240 um2), 1,270 clock buffers, 6,143 repair buffers and 3,286 repair
inverters, 1,752 antenna cells, and no router violation.

Global routing did not end clean. After its 13 extra iterations 3,034
tracks on 2,124 gcell edges lay over the adjusted capacity (Metal2 1,497,
Metal4 1,256, Metal3 281), none over the real capacity, and the tightest
spot was the spine's south end at (1829, 418) to (1858, 446) um, 139% of
what detailed routing can fill. Detailed routing closed there with no
violation, and the ECO's second routing call cleared its one short in the
same spot. The first route of the previous layout (Top route 1) had 40
tracks over. The cause was not looked into.

The one miss left is an SRAM data pin::

   fail setup/func/slow_1p08V_125C: -0.001325 ns (at least 0), u_acc.acc_table$_DFFE_PP0P_/Q
        to u_acc.u_table_pong.u_macro/A_DIN[9]; 1 of 11900 endpoints miss

The path ends in an inv_1 that drives 73 fF with a 0.48 ns edge, then the
buffer at the pin. The edge is under the ECO's threshold, and the path is
within the setup margin, but the ECO's setup repair stopped short of the
margin on 88 endpoints, since further steps cost more area than they
gained by its own estimate. It is listed in ``signoff/pending``. Sizing up that
driver, or a lower ECO_SLOW_EDGE, has not been tried.
