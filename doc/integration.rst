Killinite-CLU integration notes
===============================

Killinite-CLU is delivered as one hard block, ``clu_top``, planned at
2,600 x 2,080 um on IHP SG13G2 and timed at 150 MHz. It contains four copies of
the hardened partition ``clu_part`` and 18 SRAMs. The chip connects to it
through an event stream in and a cluster stream out (64-bit AXI4-Stream), an
SPI target for configuration, the test pins and five supply taps for each
rail. Ports are listed in Killinite-CLU interface, and the floorplan, taps and
clock tree are described in Killinite-CLU floorplan, clocking and power.

Hand-off views
--------------

``make views`` builds the views of both levels from the routed databases and
writes them to ``build/clu_top/views/`` and ``build/clu_part/views/``. The
chip takes the top's views. The partition's views are used inside the top and
for flat timing. None of them has been built yet.

===========  ========================  ==============================================
view         file                      variants
===========  ========================  ==============================================
layout       ``NAME.gds``              one, the top's merged with the partition and
                                       SRAM layouts
abstract     ``NAME.lef``              one
timing       ``NAME_CORNER.lib``       slow_1p08V_125C, typ_1p20V_25C,
                                       fast_1p32V_m40C
netlist      ``NAME.v``                one, the final netlist with scan chains
parasitics   ``NAME_CORNER.spef``      maximum RC (slow), nominal (typical),
                                       minimum RC (fast)
constraints  ``NAME_MODE.sdc``         func, shift, mbist
===========  ========================  ==============================================

Each corner's Liberty view is written in a session with that corner alone. A
session with several corners loaded writes the slow clock-to-output into the
fast view as well, which hides hold misses at the chip level.

The Liberty arcs start at the ``clk_core`` pin and so contain the block's
insertion delay (up to 6.0 ns). The block's own SDC counts the port budgets
from the mean clock arrival at its registers instead (see Clocks below).

Clocks
------

============  ==========  =============  ==============================================
clock         pin at      frequency      notes
============  ==========  =============  ==============================================
``clk_core``  north end   150 MHz        events, clusters and all core logic
``clk_reg``   south end   25 MHz         free-running, must not stop between frames
``scan_clk``  south end   25 MHz         replaces both clocks when ``test_mode`` is 1
============  ==========  =============  ==============================================

The three clocks are asynchronous to each other, and every crossing is inside
the top. The SPI signals are synchronous to ``clk_reg``. The host drives
``spi_cs_n`` and ``spi_mosi`` and samples ``spi_miso`` at rising edges of
``clk_reg``, and each of them has 16 ns outside the block.

The event inputs have 3.0 ns of input delay and the cluster outputs 3.3 ns of
output delay, both counted from the mean arrival of ``clk_core`` at the
block's port registers. The chip's logic on these streams must therefore be
clocked in step with that mean arrival, not with the ``clk_core`` pin.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are low active. They assert asynchronously
and are released through a synchroniser on their own clock. In test mode the
reset pins drive the registers directly.

A core reset alone stops the partitions and the top's core logic.

- ``evt_tready`` and ``clu_tvalid`` stay low, and events in flight are lost.
- SPI reads of core registers return ready and the word 0x80000000
  (``STATUS`` with only the core-reset bit).
- Registers return to their reset values and staged or pending table words
  are lost. The neighbor tables keep their contents, but they have no value
  after power-up, so software loads them before the first event.
- ``evt_tready`` rises within 8 cycles of the release.

A register-domain reset alone aborts any SPI frame and leaves event
processing and configuration as they are. The crossing's request is cleared by
either reset and released on ``clk_reg``, so no write takes place without a
frame. Its address and data registers have no reset and hold still until the
handshake ends, so a write caught by the reset completes with its own data or
is dropped.

``CONTROL.enable`` is 1 after reset. Software either keeps the event source
idle until the tables and thresholds are written, or clears ``enable`` first
and sets it again when the block is configured.

Test modes
----------

========  =============  ===========  =============================  =================================
mode      ``test_mode``  ``scan_en``  ``bist_mode``                  clocks and resets
========  =============  ===========  =============================  =================================
func      0              0            0                              ``clk_core``, ``clk_reg``
shift     1              1            0                              ``scan_clk`` on every register,
                                                                     both reset pins held high
mbist     0              0            1 from before ``rst_core_n``   ``clk_core`` at 150 MHz,
                                      is released                    ``clk_reg``
========  =============  ===========  =============================  =================================

Capture cycles of a scan test use ``test_mode`` 1 and ``scan_en`` 0 on
``scan_clk``. ``test_mode`` and ``bist_mode`` are static inputs. They are set
while ``rst_core_n`` is asserted and held until the next reset.

The top has eight scan chains. Top chain ``2p + h`` enters at
``scan_in[2p+h]``, runs through partition ``p``'s chains ``2h`` and ``2h+1``
and then through a share of the top's own registers, and leaves at
``scan_out[2p+h]``. Lockup latches join the chains where they change level or
clock tree. The chain lengths come from scan insertion and will be listed here.

In mbist mode every SRAM runs March C- through its BIST port, each port of a
two-port macro in turn. ``bist_done`` rises when all have finished, and
``bist_fail`` rises with it if any read differed. The same results appear in
``STATUS`` (bits 1 and 2), and each partition's ``PSTATUS`` (bits 2 and 3)
shows which partition failed. No events are accepted in this mode.

Power
-----

The block runs from one supply, VDD and VSS at 1.20 V nominal (1.08 V at the
slow corner). Each rail enters at five taps on the supply ring, which are the
block's only supply pins.

=====  =====  ===================
tap    edge   y (die height 2,080)
=====  =====  ===================
W1     west   347
W2     west   1,040
W3     west   1,733
E1     east   520
E2     east   1,560
=====  =====  ===================

The specification allows 2% of static drop on each rail at 1.25 times virus
power, counted from the taps to any cell. The block spends 1.4% of it in the
top's grid and 0.6% inside the partitions, which is 1.12% and 0.48% at virus
power itself. The drop in the chip's pads, package and supply network before
the taps is outside this budget. The virus power and the current at each tap
will be given here from the virus run.

Sizing parameter
----------------

``clu_pkg::LANES`` sets the number of update lanes in each partition. Both
levels read it from the package, so no hardened instance has a parameter
override. It is 2.

===================  ===============  ===============
item                 LANES = 2        LANES = 3
===================  ===============  ===============
cells a lane         48               32
event (cycles)       580              420 + start
required interval    640              427
halo bus             128 bits         192 bits
SRAMs                18               22
sign-off             required         not planned
===================  ===============  ===============

LANES is chosen at the first synthesis as the value that comes nearest to
29,000 cells a partition. Two lanes also leave 60 cycles of margin on the
event interval, where three lanes leave 7 cycles for the start handshake.
LANES = 1 is not supported, because a lane's 96 cells do not fit a 64-word
table.

The counts of the first synthesis go in this table:

=========  =====  ======================  =====================
level      LANES  cells                   cell area (mm2)
=========  =====  ======================  =====================
clu_part   2      not yet synthesised     not yet synthesised
clu_part   3      not yet synthesised     not yet synthesised
clu_top    2      not yet synthesised     not yet synthesised
=========  =====  ======================  =====================

Known limits
------------

- LANES = 3 is supported in the RTL and checked by lint and elaboration
  only. The split pass then shares the second output-queue port between two
  lanes, so an event takes about 452 cycles against the 427 that the rate
  needs, and it is not signed off.
- The accumulator merges two contributions a cycle and absorbs cache misses
  in the background, but its single-port tables still bound events of many
  narrow clusters interleaved across partitions (about 660 merge cycles for 64
  such clusters). The output queues then fill and ``evt_tready`` holds the
  next event, so no event is lost, but the rate drops for that stretch.
- At most 64 clusters are kept in an event. Further labels are dropped,
  counted in the header and flagged as overflow.
- Exactly eight iterations run. An event that has not settled by then is sent
  with the unsettled flag.
- A neighbor in another partition must lie in the facing boundary row of a row
  neighbor, and its own table entry must carry the export flag toward the
  reading partition. Otherwise the value read is undefined.
- A table word takes effect at the next event boundary of its partition.
- No level has been synthesised, laid out or signed off yet. Every size and
  figure in these notes is planned.
