Top sign-off 3
==============

The first whole sign-off of the Top route 5 layout, in two closing runs
(``make signoff THREADS=8 SIGNOFF_RECORD=--record`` on clean clones). Each
found one miss, which was fixed before the next run.

First run: a crossing entry
---------------------------

At commit 56906c7 the partition passed (29 checks, 1,189 s) and the top
failed one check::

   FAIL  crossings    9 of 12 items passed, 127 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_spi.frame_write (clk_reg) to scan_out[7] (clk_core).
        fail other/u_cross.u_core_reset.stage2: u_cross.u_core_reset.stage2, scan_out*: matches no crossing
   SIGNOFF FAIL clu_top (not signed off): 29 passed; failed: crossings

Stitching by location decides which ``clk_reg`` flop ends the chain that
closes with the ``clk_reg`` segment, and on this layout it is the SPI
target's ``frame_write``, not the synchroniser stage of Top route 4. An
entry that names both fails, since each name must match a crossing, so the
entry names the flop of this layout (commit 707d0de).
``signoff run signoff/clu_top.toml --only crossings`` then passed 12 of 12
on the same layout. The run was stopped there.

Second run: flat skew
---------------------

At commit 707d0de both levels passed their whole sign-off (the partition 29
checks in 1,179 s, the top 30 in 1,151 s), and every project check passed
but the flat clock report at the slow corner::

   skew 0.708 ns over registers and SRAM clock pins, 32806 sinks (limit 0.7)
     earliest 3.424 ns at u_part_sw/u_outq.u_macro/A_CLK (partition SRAM clock pin)
     latest   4.132 ns at u_sort.g_entry[4].stored[42]$_DFF_PP0_/CLK (top register)
   skew 0.468 ns over registers alone (limit 0.7)
   FAIL skew 0.708 ns over registers and SRAM clock pins is above 0.7 ns

Inside each copy the SRAM clock pins stand two buffer stages early, for
their read paths, so the copy that the top clocks first sets the earliest
sink. The tree builder left the four copies' clock pins 0.070 ns apart at
the slow corner, with ``u_part_sw`` first behind a ``sg13g2_buf_16`` leaf
and ``u_part_nw`` last behind a ``sg13g2_buf_4``:

===========  ====================  ==================
copy         leaf buffer           pin arrival (ns)
===========  ====================  ==================
u_part_nw    sg13g2_buf_4          4.870
u_part_ne    sg13g2_buf_8          4.860
u_part_se    sg13g2_buf_8          4.813
u_part_sw    sg13g2_buf_16         4.801
===========  ====================  ==================

The arrivals are those of the top alone, with the partition's timing view,
and include the clock's source latency.

Fix
---

The top's ECO now balances the copies' clock pins when they are more than
``ECO_PART_CLOCK_SPREAD`` (0.03 ns) apart: each copy's leaf buffer takes the
size, from ``sg13g2_buf_2`` to ``sg13g2_buf_16``, whose arrival comes
nearest the latest copy's without passing it (commit b379a3d). It runs
ahead of the ECO's repairs, so that hold and setup are repaired with the
new arrivals. On the same routed layout::

   ECO before: partition clock pins 0.070 ns apart
   ECO: u_part_se/clk_core from sg13g2_buf_4, 0.035 ns before the latest copy
   ECO: u_part_sw/clk_core from sg13g2_buf_2, 0.014 ns before the latest copy
   ECO after: partition clock pins 0.035 ns apart
   ECO after: setup 0.005 ns, hold 0.109 ns, slew and capacitance 26% and 34% below their limits, 0 fanout

Sign-off's slack and electrical checks and the flat clock report on that
layout, with sign-off's parasitics of both levels:

========================================  ============  ============
figure                                    before        after
========================================  ============  ============
copies' clock pins apart, slow            0.070 ns      0.035 ns
flat skew with SRAM pins, slow            0.708 ns      0.617 ns
flat skew over registers, slow            0.468 ns      0.377 ns
flat skew with SRAM pins, fast            0.275 ns      0.269 ns
flat insertion delay, slow                4.132 ns      4.116 ns
setup, sign-off                           +0.096 ns     +0.061 ns
hold, sign-off                            +0.074 ns     +0.072 ns
setup, ECO's extraction                   +0.022 ns     +0.005 ns
========================================  ============  ============

Setup lost 0.035 ns at sign-off. Its worst path is now the input
``clu_tready`` to the sorter's ``state[1]`` (+0.061 ns), whose input delay
counts from the mean clock arrival at the top's registers. The whole
sign-off of this layout is Top sign-off 4.

Figures of the second run
-------------------------

=============================  ==============  ==============
figure                         Top s/o 2       Top s/o 3
=============================  ==============  ==============
setup, slow                    +0.081 ns       +0.096 ns
hold, fast (every mode)        +0.131 ns       +0.074 ns
static drop at virus power     0.416%          0.350% (4.20 mV)
power, virus                   170.7 mW        170.0 mW
clock latency, top registers   4.44 ns         4.59 ns
mutants, all and control       93% and 90%     93% and 90%
global route overflow          1,149           62
=============================  ==============  ==============
