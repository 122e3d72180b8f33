Top placement 1
===============

The first placement of ``clu_top`` with its scan chains ran against the views
of the routed partition (1,498.08 x 1,266.30 um) and the netlist of 29,087
cells. The flop swap after the floorplan and the stitch after the first global
placement reported::

   Floorplan: cells 580027 um2, tables 100978 um2, spine 420.00 um, die 3476.64 x 2619.54 um
   Scan stitch: 5425 top flops (206 on clk_reg) in 8 chains of at most 679, 107 lockup latches

Chains
------

Each top chain starts at the scan output of its partition's second chain and
runs through the top's flops to its ``scan_out`` port. The flops are ordered
branch by branch from the north end of the die, cut into eight equal pieces,
and each piece goes to the partition pin nearest to its first flop. The 206
``clk_reg`` flops of the SPI target, the crossing and the register-domain
reset synchroniser close the last piece, behind a lockup latch on the core
branch that the chain leaves.

A lockup latch stands after each partition whatever the clock net, because
the partition's leaves sit behind a tree of its own. The floorplan check
traces every chain through both partition chains and found no fault::

   PASS clu_top: scan chains: 8 chains of 679 679 679 679 679 679 679 672 flops
   PASS clu_top: lockup latches: 107 changes of clock branch, 107 latches
   PASS clu_top: scan enable: all 5425 SCE pins on the scan_en tree

The first try gave the pieces to the chains in order of the pieces, which sent
a chain from the north-west partition to the accumulator at the south end.
Pieces and chains are now paired nearest first over all pairs.

Results
-------

======================================  ============
figure                                  value
======================================  ============
WNS, TNS after placement repair (slow)  +0.18 ns, 0
lockup latches                          107
chain lengths (top flops)               679 (7), 672
floorplan check                         37 passed
runtime, floorplan to placement         1 min 39 s
======================================  ============

The chain whose last cut moved past a possible synchroniser stage is 7 flops
shorter than the others. The scan shift simulation of both levels was not run
on this placement.
