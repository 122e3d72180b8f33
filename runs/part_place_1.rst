Partition placement 1
=====================

We placed ``clu_part`` from the current netlist (47,233 cells) with
``make place-clu_part``: the floorplan sized from the netlist at 63%, the
scan flop swap, placement and one setup repair. Timing is read at the slow
corner with 5% derates, 0.2 ns setup uncertainty and ideal clocks.

The floorplan stage reported a core of 1,099.68 x 1,704.78 um from
886,563 um2 of cells (scan twins and tie cells counted) and 293,512 um2 of
SRAM. The placed report ends with::

   Design area 1187080 um^2 63% utilization.
   worst slack max 0.10
   tns max 0.00

The worst register path in ``clk_core`` met with 0.08 ns, on the lane
compare stage and the table BIST read-back::

   u_bist.g_table[0].u_march.dout_pins[32]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.13    6.06    0.08 (MET)
   u_lane0.compare_key[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.04    5.95    0.10 (MET)

The placed timing was well inside the target of about -0.33 ns, so no
floorplan, pin or budget change was made at this stage. This floorplan (the
four macros stacked on the west edge) was replaced after global routing, see
part_grt_1.

=================  ============
figure             value
=================  ============
cells (netlist)    47,233
core               1,099.68 x 1,704.78 um
WNS, TNS (slow)    +0.08 ns, 0
utilisation        63%
=================  ============
