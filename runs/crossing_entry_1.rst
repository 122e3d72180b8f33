Crossing entry 1
================

Release 1.0's top sign-off configuration had a ``[[crossing]]`` entry from
``u_spi.miso_shift`` to ``scan_out*``: the scan chain that closed with the
206 ``clk_reg`` flops ended on one of them, and that flop drove the chain's
``scan_out`` port. Stitching by location decided which flop it was, so each
new layout could fail sign-off's crossings check until the entry was edited
to name the new one (``frame_shift``, ``frame_write``, the crossing's held
data and its reset synchroniser's second stage had each ended it on earlier
layouts).

Cause
-----

The top's stitching appended the ``clk_reg`` flops to the last piece of its
tour, so one chain always ended in the ``clk_reg`` domain, on whichever flop
the tour reached last.

Fix
---

The stitching of Scan chains 1 takes each chain's last flop first, among the
``clk_core`` flops only, as the one nearest the chain's ``scan_out`` port.
The ``clk_reg`` flops then lie inside chains, each run of them between two
lockup latches, and no ``clk_reg`` register drives a ``scan_out`` port on any
layout. The ``[[crossing]]`` entry for the ports is removed
(``signoff/clu_top.toml``). Paths into a flop's scan data pin are scan paths,
which the crossings check leaves to the scan shift simulation.

Result
------

``signoff run signoff/clu_top.toml --only crossings`` on routed trial tops of
this release (the flow from the floorplan to the ECO, with the partition of
Partition route 5), each in a folder of its own:

===========================  ============================  ==================
placement draw               entry                         crossings
===========================  ============================  ==================
release 1.0 layout           names ``u_spi.miso_shift``    11 of 11 passed
default draw (seed 1)        none                          11 of 11 passed
seed 3                       none                          11 of 11 passed
===========================  ============================  ==================

The closing run's crossings check is in Top sign-off 9.
