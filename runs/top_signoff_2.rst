Top sign-off 2
==============

The closing run built the top of Top route 4 on a clean clone at commit
9f04158 and ran its whole sign-off after the partition's (Partition
sign-off 3). That first run failed one check::

   FAIL  crossings    9 of 12 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cross.u_core_reset.stage2
             (clk_reg) to scan_out[2] (clk_core)
        fail other/u_spi.*: u_spi.*, scan_out*: matches no crossing

Scan stitching goes by location, and on this layout the chain that ends with
the ``clk_reg`` flops ends on the second stage of the crossing's core-reset
synchroniser instead of a flop of the SPI target. The port is read only by
the tester in shift mode, where both clocks are ``scan_clk``. The
``[[crossing]]`` entry now names that flop (commit eeded35), and the whole
sign-off ran again on the same layout at commit 8ea2dc7
(``make signoff-top SIGNOFF_ARGS="-j 8 --record"``)::

   SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It took 26 minutes on 8 cores, with the kit's extra DRC rules left out as at
a release. ``make extraction-gap-clu_top`` read the ECO's extraction at most
0.001 ns better than sign-off's over the 200 worst setup endpoints (0.006 ns
at hold), and 0.019 ns worse on average.

=============================  ==============  ==============
figure                         Top s/o 1       Top s/o 2
=============================  ==============  ==============
setup, slow                    -0.0013 ns      +0.081 ns
hold, fast (every mode)        +0.042 ns       +0.131 ns
static drop at virus power     0.364%          0.416% (4.99 mV)
power, virus                   171.5 mW        170.7 mW
clock latency (shift, slow)    4.63 ns         4.44 ns
mutants, all and control       90% and 90%     93% and 90%
coverage, lines and branches   99.79/99.39%    99.79/99.54%
global route overflow          3,034           1,149
DRC and LVS                    clean           clean
=============================  ==============  ==============

The project's checks of the closing run, on the final netlists:

=====================  ======================================================
check                  result
=====================  ======================================================
four-state             pass, 412 core cycles watched, no control output unknown
scan shift             pass, 8 chains of 4,124 flops, no bit wrong
BIST                   pass, 3 of 3 stuck bits caught
clock report           4.157 ns insertion at slow (1.747 fast), skew 0.686 ns
                       with SRAM clock pins and 0.446 ns over registers
flat timing            every mode passes, setup +0.072 ns (func and mbist,
                       slow), hold +0.069 ns (fast)
power                  idle 11.1% of sustained, virus 1.329 times sustained
virus report           8 lanes changed state in 51 of 51 iterations, 18 SRAMs
                       enabled on every port
IR maps                every spot within its share, taps to a copy's cells
                       4.98 mV at most (26% of the budget)
=====================  ======================================================

The static drop rose from 0.364% to 0.416% of 1.2 V. The maps put the top's
worst spot, 5.33 mV on VSS, at the south end of the pong table (1878.5,
543.9 um), beside the east column where global routing is tightest, and the
partition copies at 2.2 to 2.3 mV inside and 2.4 to 2.7 mV at their pins.
