Partition route 2
=================

This run took the partition RTL with its clock gates by unit (47,666 cells,
155 gates) through the whole flow four times, changing one cause at a time.
The first pre-run of sign-off on part_route_1 had also shown what remained:
a scan input without its port buffer, the lockup latches not yet listed, and
wells too close between the two SRAMs of a row.

Causes and fixes
----------------

- Clock skew. The unit gates put a gate behind a gate on most branches, and
  the registers' arrivals spread by 0.37 ns at the slow corner. Bounding the
  tree's skew at 0.1 ns instead of 0.2 ns brought it to 0.26 ns.
- Chain balance. Cutting the chains only forward past flops that feed nothing
  but other flops (possible synchroniser stages) left chains of 1,709 to
  1,737 flops. Cutting at the nearest allowed flop either way gives 1,722 to
  1,723.
- Scan port buffer. Repair had removed the buffer of ``scan_in[3]``, which
  sign-off's port buffer check failed. The four port buffers of each
  direction are now kept from repair.
- SRAM spacing. The kit's DRC found ``NW.b1`` (2 markers) and ``NBL.d``
  (8 markers) in the 1.17 um between each table and its queue, whose NWell
  and nBuLay run up to the macro edge. The two now stand 2.4 um apart.
- SRAM read paths. In one run the tree builder clocked the input queue at
  2.42 ns and the BIST registers that read it at 2.08 ns. The SRAM's 5.6 ns
  access left the read-back registers 0.10 ns short after routing, and the
  ECO stage could not close it with cell changes::

     u_bist.g_port[0].u_inq_march.dout_pins[10]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)    8.25    8.34   -0.10 (VIOLATED)

  After the tree, each SRAM clock pin now moves up the tree by up to two
  buffer stages, where a net has room for another load. On that placement
  the SRAMs are clocked 0.26 ns earlier and the worst read path went from
  -0.07 to +0.16 ns before repair.

Results
-------

==========================  ===================  ===================
figure                      first run            last run
==========================  ===================  ===================
core (um)                   1,488.48 x 1,262.52  1,489.92 x 1,262.52
setup WNS, slow             +0.13 ns             +0.08 ns
hold WNS, fast              +0.07 ns             +0.04 ns
flop skew, slow             0.37 ns              0.28 ns
insertion delay, slow       1.69 to 2.21 ns      1.96 to 2.44 ns
chain lengths               1,709 to 1,737       1,722 to 1,723
lockup latches              155                  155
global route overflow       20                   0
router violations           0                    0
area                        1,247,470 (66%)      1,246,828 (66%)
==========================  ===================  ===================

Timing is on the flow's extraction, each corner and mode in a session of its
own. All three modes meet setup and hold at both corners. The ECO stage
found nothing below its margins (setup 0.075 ns, hold 0.056 ns).

The insertion delay varies by up to 0.3 ns between runs whose netlists differ
only slightly, and the last run's latest register at 2.44 ns is above the
2 ns we aimed at, though inside the 2.5 ns allotted to the partition.
