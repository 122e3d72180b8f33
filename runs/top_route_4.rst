Top route 4
===========

The top on Metal1 to Metal4 again, with the platform's via estimates up to
routing and the kit's via resistance and corner scales at extraction
(Extraction gap 1), against the views of the partition of Partition
sign-off 3. The ECO now also buffers slow edges within 0.15 ns of the clock
and every SRAM input slower than 0.5 ns.

A first ECO on this layout left one SRAM pin 4% over its slew limit, and
sign-off's electrical check failed it::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_acc.u_table_ping.u_macro/A_ADDR[5]
        0.6084 ns (at most 0.5952)

An o21ai_1 drove the pin over a long wire, and repair_design stopped with it
still over. The ECO's SRAM-pin step now places a buffer at such a pin::

   ECO before: setup -0.054 ns, hold 0.101 ns
   ECO before: shift hold -0.263 ns
   ECO after shift-mode hold: setup 0.030 ns, hold 0.131 ns
   ECO: 1 SRAM pins buffered at the pin
   ECO: 0 slow edges buffered
   ECO: 235 nets to route again
   ECO: routing round 1 left 0 violations
   ECO after: setup 0.060 ns, hold 0.131 ns

Global routing ended 1,149 tracks over its adjusted capacity (Metal2 425,
Metal4 455, Metal3 40 in the final report), with the tightest spot at
(1713.6, 1209.6) to (1742.4, 1238.4) um, the north end of the accumulator
tables, at 134% of what detailed routing can fill. Detailed routing ended
with no violation. The cause is as found in Top route 3. The flow took
8 minutes on 8 threads, synthesis to views, partition included.

=================================  ==============  ==============
figure                             Top route 2     Top route 4
=================================  ==============  ==============
global route overflow (tracks)     3,034           1,149
global route wirelength (um)       4,175,616       4,076,847
setup, ECO's extraction            +0.119 ns       +0.060 ns
hold, ECO's extraction             +0.080 ns       +0.131 ns
shift-mode hold, ECO               +0.104 ns       +0.131 ns
ECO routing calls                  2               1
cell area with macros (um2)        8,400,260       8,395,225
=================================  ==============  ==============

The ECO's figures of Top route 2 came from the flow's old extraction, which
read the top up to 0.32 ns better than sign-off. The same layout was built
again from a clean clone in the closing run (Top sign-off 2).
