Partition sign-off 1
====================

We ran the partition's full sign-off on its final layout with
``make signoff-part THREADS=8`` (``signoff run signoff/clu_part.toml -j 8
--out build/signoff/clu_part``). It took 88 minutes, most of them in the
kit's extra DRC rules, two sets of which ran on one core for about an hour
each.

A first run on the layout before this one failed ``electrical`` on a single
pin, which the flow's own extraction had read 5% under its limit::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_outq.u_macro/A_DIN[11] 0.6356 ns (at most 0.5952)

Sign-off reads the slow corner with 12% more wire capacitance than the
flow's nominal extraction. The ECO stage now counts slew and capacitance as
missed within 10% of their limits and repairs them with that margin, which
resized the driver of that pin. We stopped the first run in its DRC and ran
again on the repaired layout.

Result
------

Of 29 checks, 27 pass and two fail: ``gatesim`` and ``record``. ``frozen``,
``rebuilt``, ``levels``, ``goals`` and ``faults`` do not apply.

- ``gatesim`` fails from one of the three random starts (seed 1) in 10 of
  the 12 runs, on the synthesized and the final netlist alike. The RTL
  bench fails the same runs at the same times from that start
  (``+verilator+rand+reset+2 +verilator+seed+1``), so a register that no
  reset sets stops the event flow. The layout keeps the RTL's behaviour.
  The items are listed in ``signoff/pending``.
- ``record`` had no row for the partition in ``runs/signoff.csv``. A second
  run of the checks that carry the main figures (bench, size, placement,
  routing, power, slack, exceptions, constrained) with ``--record`` wrote
  them, with the same values as the full run, and they are committed.

==========================  ==================================
figure                      value
==========================  ==================================
setup slack (slow)          +0.069 ns
hold slack (fast)           +0.069 ns
clock latency (slow, mean)  2.31 ns
clock skew                  0.34 ns
port skew                   0.13 ns
clock slew                  69 ps
power (virus window)        33.1 mW
IR drop                     0.16% (1.96 mV), limit 0.48%
router violations           0
DRC markers                 0 (main and extra rules)
LVS                         11 of 11 items
die                         1,499.52 x 1,270.08 um
cell area                   953,318 um2, macros 293,512 um2
utilisation (sign-off)      74.3%
wire length                 5.03 m
==========================  ==================================

Sign-off counts the core from the rows, which are cut under the two macro
rows, so its utilisation of 74.3% is over 1.678 mm2 and not over the
1.881 mm2 core that the floorplan sizes at 63%.

Checks across both levels
-------------------------

With the routed top beside it (laid out against an earlier set of this
partition's views), the project's own checks passed on both final netlists:

- clock report, slow corner: insertion delay 3.99 ns (limit 6.0), skew
  0.639 ns over registers and SRAMs and 0.427 ns over registers alone
  (limit 0.7). The partitions' SRAMs are the earliest sinks, at 3.35 ns,
  because their clock pins sit higher in the tree.
- flat timing, slow corner: worst setup +0.023 ns, at the BIST read-back of
  a table in ``u_part_nw``; fast corner: worst hold +0.037 ns, in the top.
- scan shift: all 32,985 scan flops on the eight top chains, each partition
  chain 1,722 or 1,723 flops, and 160 bits shifted through each chain
  without error.

Not checked: the metal density rules (``note: density was not checked``).
