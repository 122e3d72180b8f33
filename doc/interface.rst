Killinite-CLU interface
=======================

``clu_top`` takes events on a 64-bit stream, sends clusters on a second
64-bit stream, and is configured through an SPI target. Both streams run on
``clk_core`` (150 MHz), the SPI target on ``clk_reg`` (25 MHz), and the test
pins on ``scan_clk`` or as static levels. This note gives what a testbench
needs at these pins and at the ports of the hardened partition ``clu_part``.
It describes the RTL as built. The algorithm that turns an event into
clusters is defined in the Killinite-CLU specification, section Algorithm,
and is not repeated here.

Top ports (clu_top)
-------------------

=================  =====  =====  ==========  ==============================================
port               dir    width  clock       function
=================  =====  =====  ==========  ==============================================
clk_core           in     1      --          core clock, 150 MHz
clk_reg            in     1      --          register clock, 25 MHz, free-running
scan_clk           in     1      --          scan shift clock, 25 MHz
rst_core_n         in     1      async       core reset, low active
rst_reg_n          in     1      async       register-domain reset, low active
evt_tdata          in     64     clk_core    event beat, four 16-bit energies
evt_tvalid         in     1      clk_core
evt_tready         out    1      clk_core
evt_tlast          in     1      clk_core    beat 95 of an event
clu_tdata          out    64     clk_core    header or cluster beat
clu_tvalid         out    1      clk_core
clu_tready         in     1      clk_core
clu_tlast          out    1      clk_core    last beat of an event
spi_cs_n           in     1      clk_reg     frame select, low active
spi_mosi           in     1      clk_reg
spi_miso           out    1      clk_reg
test_mode          in     1      static      scan clock and reset bypass
scan_en            in     1      scan_clk    shift enable
scan_in            in     8      scan_clk
scan_out           out    8      scan_clk
bist_mode          in     1      static      memory BIST after the core reset's release
bist_done          out    1      clk_core
bist_fail          out    1      clk_core
=================  =====  =====  ==========  ==============================================

``scan_out`` is 0 in the RTL. The chains exist only in the final netlist,
where each ``scan_out`` follows the last register of its chain and has no
meaning outside shift mode.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. ``clk_reg`` must run
continuously, between frames too. The block works at any ratio of
``clk_core`` to ``clk_reg``. A ``clk_reg`` faster than nominal against
``clk_core`` shortens the wait clocks of a read (see SPI frame), and above
about six times the frequency of ``clk_core`` it may also drop a frame while
no partition holds its configuration port. When ``test_mode`` is 1, a clock mux at
each tree's root puts ``scan_clk`` on both the ``clk_core`` and the
``clk_reg`` registers, and each reset pin drives its registers directly.

Each reset asserts asynchronously and is released by a two-register
synchroniser on its own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - domain
     - released
     - cleared
     - left without reset
   * - core (``clk_core``, ``rst_core_n``)
     - at the second rising ``clk_core`` edge after ``rst_core_n`` rises.
       ``evt_tready`` can be high from the third edge
     - every control register of the top and the partitions: the registers
       of the map, the distributor's queues and beat count, the partitions'
       slot and record pointers, the pending flag, the halo slot flags, the
       label map, the cluster cache, the sorter and its event number, the
       BIST engines and results, and the crossing's core side. Events in
       flight are lost
     - the SRAM contents (neighbor tables, queues, cluster tables), and data
       registers that a cleared flag qualifies: the lanes' state arrays, the
       snapshot, the halo caches, pipeline data, the partitions' copy of a
       configuration request and the pending word's data
   * - register (``clk_reg``, ``rst_reg_n``)
     - at the second rising ``clk_reg`` edge after ``rst_reg_n`` rises. The
       first frame can begin at the third edge, with ``spi_cs_n`` high at
       the second
     - the SPI target's frame state, its posted request and ``spi_miso``,
       and the crossing's wait flag
     - the previous ``spi_cs_n`` sample, which follows the pin through the
       reset on purpose, and the crossing's address, data and direction
   * - crossing request (``clk_reg``)
     - two ``clk_reg`` edges after both reset pins are high
     - the request flag, by either reset pin
     - --
   * - core as seen from ``clk_reg``
     - four rising ``clk_reg`` edges after ``rst_core_n`` rises
     - the acknowledge and busy synchronisers and the core-alive flag
     - --

The two resets may be released in either order. The neighbor tables have no
defined content after power-up, or after a memory BIST, which leaves every
word at 0 (six valid neighbors, all cell 0). Software loads them before the
first event.

A core reset alone stops the core. ``evt_tready`` and ``clu_tvalid`` are low
throughout it, and the registers and the event number start again from their
reset values. No SRAM operation starts during a core reset, so the neighbor
tables keep their contents, except a word whose write is under way in the
cycle in which the reset arrives, which may be left undefined. A source that
was not reset and goes on with an event after the release produces a
malformed event, which is discarded and counted in ``ABORT_COUNT``. A register-domain reset alone aborts a frame and leaves events
and the core registers as they are.

``test_mode`` and ``bist_mode`` are static. They are set while ``rst_core_n``
is low and held until the next core reset.

Event input stream
------------------

An event is 96 beats. Beat ``b`` carries the energies of region cells
``4b`` to ``4b + 3`` as unsigned 16-bit values.

======  ===========================
bits    energy of region cell
======  ===========================
15:0    ``4b``
31:16   ``4b + 1``
47:32   ``4b + 2``
63:48   ``4b + 3``
======  ===========================

Region cell ``c`` is cell ``local = c mod 96`` of partition ``c / 96``, so
beats 0 to 23 go to partition 0, beats 24 to 47 to partition 1, and so on.

A beat is taken in a cycle with ``evt_tvalid`` and ``evt_tready`` both high.
The source must hold ``evt_tdata``, ``evt_tlast`` and ``evt_tvalid`` until
then, as AXI4-Stream requires, although the block only looks at a beat in the
cycle it takes it. ``evt_tready`` is a register and does not depend on
``evt_tvalid`` in the same cycle. It is low:

- during a core reset, and in the cycle after every beat taken
- in mbist mode
- at the first beat of an event while ``CONTROL.enable`` is 0, or while the
  block holds 8 events that were taken and not yet sent. An event that has
  started is taken to its end
- while the partition that owns the next beat has no room, and at beat 95
  until every partition has room. A partition has no room during its load
  pass and up to one cycle after it, or while it holds five complete events

It is high otherwise, so an idle block takes the 96 beats of an event in
191 cycles.

An event is good only if ``evt_tlast`` comes with beat 95 and with no
earlier beat. Otherwise it is discarded up to and including the next beat
with ``evt_tlast`` (the early beat itself, when ``evt_tlast`` came early),
each partition's input queue is rewound to its last complete event, and
``ABORT_COUNT`` counts one. The beats that follow beat 95 of an event
without ``evt_tlast`` are taken one every two cycles, whatever
``CONTROL.enable`` holds and whether the partitions have room. The next
event is processed normally.

Cluster output stream
---------------------

Each good event gives one header beat and then its kept clusters, 0 to 64,
in decreasing ``esum`` and, at equal ``esum``, increasing label.
``clu_tlast`` marks the last beat, which is the header when no cluster is
kept. Events leave in the order they entered.

=========  ======  ==========================================================
beat       bits    field
=========  ======  ==========================================================
header     15:0    event number: events sent since the core reset, modulo 2^16, from 0
header     22:16   clusters kept, 0 to 64
header     24      unsettled: a cell changed in iteration 8
header     25      overflow: at least one label dropped
header     41:32   dropped labels
cluster    63:55   label, the seed's cell number ``{part_id, local}``
cluster    54:32   ``esum``, saturating at 0x7FFFFF
cluster    31:16   ``xsum``, saturating at 0xFFFF
cluster    15:0    ``ysum``, saturating at 0xFFFF
=========  ======  ==========================================================

Every other bit is 0. The sums are defined in the Killinite-CLU
specification, section Accumulation.

A beat is sent in a cycle with ``clu_tvalid`` and ``clu_tready`` both high.
Once ``clu_tvalid`` is high, ``clu_tdata`` and ``clu_tlast`` hold until the
beat is taken, and ``clu_tvalid`` does not depend on ``clu_tready`` in the
same cycle. ``clu_tready`` may be low for any time, and nothing is lost.
The block holds at most 8 events that were taken and not yet sent, and
``evt_tready`` holds the first beat of the next event while it holds 8, or
earlier where the partitions' queues fill first. ``clu_tvalid`` can fall
between beats of an event only after the header and between batches of 16
clusters, while the sorter scans its table.

SPI frame
---------

The host drives ``spi_cs_n`` and ``spi_mosi`` and samples ``spi_miso`` at
rising edges of ``clk_reg``. The target samples ``spi_mosi`` at rising edges
and changes ``spi_miso`` just after them, so a bit that the host samples at
edge ``k`` was driven after edge ``k - 1``. Edges are counted from 0 at the
first rising edge with ``spi_cs_n`` low, and bits go most significant first.

==========  ========  ==================================================
edges       driver    content
==========  ========  ==================================================
0           host      1 for a write, 0 for a read
1 to 16     host      address[15:0]
17 to 48    host      write: data[31:0]
17 to 32    --        read: 16 wait clocks, ``spi_mosi`` ignored
33          target    read: ready bit
34 to 65    target    read: data[31:0] when ready, else 0
==========  ========  ==================================================

::

   read    edge       0    1 .. 16     17 .. 32    33    34 .. 65   66
           spi_cs_n   low  low         low         low   low        high or low
           spi_mosi   0    A15 .. A0   (ignored)
           spi_miso   0    0           0           RDY   D31 .. D0  0

   write   edge       0    1 .. 16     17 .. 48    49
           spi_mosi   1    A15 .. A0   D31 .. D0
           spi_miso   0 throughout

The rules:

- A frame starts only at an edge with ``spi_cs_n`` low that follows an edge
  with ``spi_cs_n`` high, so ``spi_cs_n`` is high for at least one rising
  edge between frames. A write frame takes 50 ``clk_reg`` cycles with its
  gap, a read 67.
- The request goes to the core at edge 48 of a write and at edge 16 of a
  read. A write whose ``spi_cs_n`` rises before edge 48 is ignored. Bits
  after edge 48 are ignored, and so is a read frame that ends before edge
  16.
- At the nominal clocks a write reaches its register, or for a table high
  half the pending register, within 6 ``clk_core`` cycles after edge 48,
  unless a partition holds its configuration port.
- The ready bit is 1 when the read's answer came back by edge 32. Then the
  32 data bits follow. Otherwise the ready bit and the data are 0 and the
  host repeats the read. A late answer is discarded. A read has no side
  effect.
- ``spi_miso`` is 0 outside the ready and data bits, between frames and in
  reset.
- The 16 wait clocks are 96 ``clk_core`` cycles at the nominal clocks. A
  register read needs about 4 ``clk_reg`` cycles of them, and a table read
  at most 58 ``clk_core`` cycles more while its lane is busy. With a faster
  ``clk_reg`` a table read may answer not ready. Above about 1.5 times the
  frequency of ``clk_core`` no table read answers ready, above about 1.8
  times no read of a partition, and above about 2.8 times no read at all.
- The target keeps one request waiting while the crossing is busy. A further
  request that arrives while one waits is dropped, and a read that still
  waits when its frame ends is withdrawn. At the nominal clocks this
  happens only while a partition holds its configuration port (see Where
  requests meet).

Register map
------------

Address bits 15:12 select the block: 0 the top, 1 to 4 partitions 0 to 3.
Each address holds one 32-bit register. Bits not listed read as 0, and writes
to them, to read-only registers and to unlisted addresses are ignored.

Top registers:

=============  ===============  ====  ==========  ====================================================
address        name             type  reset       content and effect
=============  ===============  ====  ==========  ====================================================
0x0000         ID               ro    0x434C5502  0x434C5500 plus ``clu_pkg::LANES``
0x0001         STATUS           ro    0x00000000  0 busy: an event is being taken or discarded, or was
                                                  taken and not yet sent. It rises in the cycle after an
                                                  event's first beat is taken and falls two cycles after
                                                  its ``clu_tlast`` beat is taken, or one cycle after the
                                                  last beat of a discarded event. 1 ``bist_done``. 2
                                                  ``bist_fail``. 31 core in reset, seen only in the
                                                  core-reset word
0x0002         CONTROL          rw    0x00000001  0 enable. At 0, ``evt_tready`` stays low at the next
                                                  event's first beat. Events already taken are
                                                  processed and sent
0x0003         EVENT_COUNT      ro    0x00000000  15:0 events sent (``clu_tlast`` taken), wrapping
0x0004         UNSETTLED_COUNT  ro    0x00000000  15:0 events sent with header bit 24, wrapping
0x0005         OVERFLOW_COUNT   ro    0x00000000  15:0 events sent with header bit 25, wrapping
0x0006         ABORT_COUNT      ro    0x00000000  15:0 malformed events discarded, wrapping
0x0007         SCRATCH          rw    0x00000000  31:0 no effect
0x0008-0x0FFF  --               --    --          read 0
0x5000-0xFFFF  --               --    --          read 0
=============  ===============  ====  ==========  ====================================================

``EVENT_COUNT``, ``UNSETTLED_COUNT`` and ``OVERFLOW_COUNT`` change two cycles
after the cycle in which an event's ``clu_tlast`` beat is taken.
``ABORT_COUNT`` changes two cycles after the cycle in which the beat that
makes an event malformed is taken (beat 95 without ``evt_tlast``, or an early
``evt_tlast``), not after the beat that closes it.

Partition registers, at ``0x1000 * (p + 1) + cfg_addr`` for partition ``p``:

=================================  =========  ====  ==========  ================================================
cfg_addr                           name       type  reset       content and effect
=================================  =========  ====  ==========  ================================================
0x000                              THRESHOLD  rw    0x00000010  15:0 activity threshold. A cell is active when
                                                                ``E >= THRESHOLD`` and its rank is not 0. Taken
                                                                at each event start, so a write applies from the
                                                                next event that starts after it
0x001                              PSTATUS    ro    ``p << 4``  0 busy: an event runs in the partition. It
                                                                rises in the cycle after ``seq_start`` and
                                                                falls in the cycle in which ``seq_done``
                                                                pulses. 1 a table word is pending. 2
                                                                ``bist_done``. 3 ``bist_fail``. 5:4 ``part_id``
0x400 + 128 lane + 2 word + half   TABLE      rw    none        neighbor table half: lane 0 to ``LANES`` - 1,
                                                                word 0 to 63, half 0 (low, bits 31:0) or 1
                                                                (high, 63:32)
0x002-0x3FF                        --         --    --          read 0
0x400 + 128 LANES to 0xFFF         --         --    --          read 0
=================================  =========  ====  ==========  ================================================

Word ``k`` of lane ``l`` holds the neighbors of ``local = (96 / LANES) l + k``.
Words 96 / LANES to 63 of each lane can be written and read back but no
event uses them.

======  ============================================================
bits    field of a table word
======  ============================================================
9:0     neighbor 0: bit 9 set for none, else a cell number in 8:0
19:10   neighbor 1, and so on to
59:50   neighbor 5
60      export north: send this cell's state to partition ``p - 1``
61      export south: send this cell's state to partition ``p + 1``
63:62   unused, read back as written
======  ============================================================

Which neighbors and export flags a table may hold is given in the
Killinite-CLU specification, section Neighbor table. A table outside those
rules gives undefined results, not an error.

A write of a low half goes to the partition's staging register, which has no
address of its own. A write of a high half takes ``{high, staged low}`` and
the word's lane and address into the pending register, and sets
``PSTATUS.pending``. The pending word is written into the table in the first
cycle that the partition is between events, and the flag clears. Software
therefore writes the low half of a word and then its high half, with no
other low half of that partition in between. A read of a table half returns
the committed table, never the staging or pending register.

Partition ports (clu_part)
--------------------------

All are on ``clk_core`` except ``part_id``, ``test_mode`` and
``bist_mode`` (static). ``H`` is ``64 * LANES``, 128 at two lanes.

================  =====  =====  ==============================================
port              dir    width  function
================  =====  =====  ==============================================
clk_core          in     1      clock (the scan clock in shift mode)
rst_n             in     1      reset, low active, released synchronously
part_id           in     2      partition number, tied at the top
ing_valid         in     1      ingress word valid
ing_ready         out    1
ing_data          in     32     two energies, ``local 2w`` in 15:0
ing_last          in     1      last (48th) word of the partition's portion
ing_abort         in     1      discard the open event slot
egr_valid         out    1      egress word valid
egr_ready         in     1
egr_data          out    32     ``{label, local, share}``
egr_last          out    1      terminator of the event's contributions
halo_out_data     out    H      states toward the row neighbors
halo_out_valid    out    1      any slot valid
halo_in_data      in     H      states from the row neighbors
halo_in_valid     in     1      any slot valid
seq_start         in     1      start the next event (one-cycle pulse)
seq_room          out    1      ready to start an event
seq_changed       out    1      with seq_done: event unsettled
seq_done          out    1      split finished (one-cycle pulse)
cfg_valid         in     1      configuration request
cfg_write         in     1      1 write, 0 read
cfg_addr          in     12
cfg_wdata         in     32
cfg_ready         out    1
cfg_rvalid        out    1      read answer (one-cycle pulse)
cfg_rdata         out    32
test_mode         in     1
scan_en           in     1
scan_in           in     4
scan_out          out    4
bist_mode         in     1
bist_done         out    1
bist_fail         out    1
================  =====  =====  ==============================================

The partition does not read ``test_mode`` or ``scan_in``, and ``scan_out`` is
0 in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - interface
     - protocol
   * - ingress
     - A word is taken when ``ing_valid`` and ``ing_ready`` are both high.
       Word ``w`` of an event holds ``local 2w`` in 15:0 and ``2w + 1`` in
       31:16, and the 48th carries ``ing_last``. ``ing_ready`` is low during
       the load pass, in mbist mode and while five complete events are held.
       ``ing_abort`` is a one-cycle pulse with ``ing_valid`` low, taken
       without ``ing_ready``, that discards the words since the last
       complete event.
   * - egress
     - A word is sent when ``egr_valid`` and ``egr_ready`` are both high, and
       holds until then. Per event, the contributions in increasing
       ``local`` (first label, then second label for a shared cell), then
       the terminator, label 0x1FF with ``local`` and share 0 and
       ``egr_last`` set. The word format is in the Killinite-CLU
       specification, section Queues and records.
   * - sequence
     - ``seq_room`` is high while the partition is idle, holds a complete
       event, has room for 96 records, has no table word pending and is not
       in mbist mode. ``seq_start`` is ignored while ``seq_room`` is low.
       ``seq_done`` pulses once, 581 cycles after the ``seq_start`` cycle at
       two lanes (453 at three), and ``seq_changed`` is valid with it and
       holds until the next one.
   * - halo
     - No handshake. ``LANES`` 32-bit slots toward the north neighbor, then
       ``LANES`` toward the south, each with its valid bit 31 (format in the
       Killinite-CLU specification, section Halo exchange).
       ``halo_out_valid`` is the OR of the slot valid bits.
   * - configuration
     - A request is taken when ``cfg_valid`` and ``cfg_ready`` are both high.
       ``cfg_ready`` is high only while the port is idle. A register read
       answers with a ``cfg_rvalid`` pulse two cycles after it was taken, a
       table read after its lane's table port was free, and
       ``cfg_rdata`` holds until the next read. A write has no answer. The
       top sends one request at a time and waits for a read's answer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two-port queue, both ports on one word
     - Never happens, so the macro's behaviour for it is not relied on. Input
       queue: port A is ingress writes and lane 0's load reads, port B the
       other lanes' load reads and egress reads. Ingress is held off during
       the load, its one registered write falls in cycle 0 of the load, where
       lane 0 reads nothing, and it writes only a free slot. Egress waits
       during the load and the split. Output queue: port A is lane 0's
       records, port B the other lanes' records in turn or egress reads, which
       never overlap in time, and records go only into the 96 words that the
       start reserved.
   * - lane table port (single port)
     - In order of priority: the lane's cell issue, the pending table word
       (only between events), a configuration read (in a cycle where the
       lane issues nothing and no pending word is written).
   * - table write during events
     - A low half is staged at once. A high half with no word pending becomes
       the pending word and enters the table at once between events, or when
       the running event ends, so the next event sees the new word in full.
       A high half while a word is pending holds the partition's
       configuration port until the pending word is written, up to one event
       (580 cycles). The SPI write itself completes, but later accesses to
       that partition wait. A read may then answer not ready, and a frame may
       be dropped while the crossing waits.
   * - table write and event start
     - The common ``seq_start`` is given only after two cycles in a row in
       which every partition has room and no configuration request is open.
       A partition marks a high half pending in the cycle after it takes it,
       and shows room for one cycle only between two high halves, so a single
       cycle of room never starts an event. Every partition therefore starts
       the same event, and tables can be written while events run.
   * - THRESHOLD write during an event
     - The running event keeps the value taken at its start. A write taken
       in the start cycle applies from the event after.
   * - SPI access during a core reset
     - Until four rising ``clk_reg`` edges after ``rst_core_n`` rises, a read
       of any address answers at once with ready 1 and 0x80000000, and a
       write is dropped. A read already in the crossing when the reset
       asserts gets the same answer. A write already in the crossing either
       completed before the reset or is lost.
   * - SPI access during a register reset
     - No frame is decoded, and a frame whose ``spi_cs_n`` fell before the
       target left reset is ignored as a whole. A write that had reached the
       crossing completes with its own address and data or is dropped, never
       applied with other data. After the release the target waits until a
       core access still under way has ended.
   * - halo slot collisions
     - Each lane writes back at most one cell a cycle, so each slot has one
       sender. The shadow cache keeps one entry for each module and column
       of the facing boundary row, and at two lanes the module is the lane,
       so slots never meet in one entry while only boundary cells export. If
       other cells export, they overwrite the entry of their module and
       column, the later write wins and, in one cycle, the higher lane. The
       value read is then undefined. Partition 0's north slots and
       partition 3's south slots go nowhere, and their inputs are always
       invalid.
   * - more than 64 clusters in an event
     - Slots 0 to 63 go to labels in order of first appearance in the merge
       rotation (Killinite-CLU specification, section Accumulation), two
       entries a cycle, the second seeing the first's slot. A new label
       after that is dropped: all its contributions are ignored and it is
       counted once. The header then has 64 kept, the dropped count in
       41:32 and bit 25 set, and ``OVERFLOW_COUNT`` counts the event when it
       is sent. The 64 kept clusters are sent in order as usual.
   * - cluster tables
     - One table accumulates while the sorter reads the other, and they swap
       when the sorter takes an event. No request meets another there. When
       the accumulator falls behind, ``egr_ready`` falls and backpressure
       reaches ``evt_tready`` without loss.

Test pins
---------

=========  =============  ===========  =============  ======================================
mode       ``test_mode``  ``scan_en``  ``bist_mode``  clocks and resets
=========  =============  ===========  =============  ======================================
func       0              0            0              ``clk_core``, ``clk_reg``
shift      1              1            0              ``scan_clk`` on every register, both
                                                      reset pins held high
capture    1              0            0              ``scan_clk``
mbist      0              0            1              ``clk_core`` at 150 MHz, ``clk_reg``
=========  =============  ===========  =============  ======================================

In mbist mode every SRAM runs March C- through its BIST port, each port of a
two-port macro in turn, starting in the first cycle after the core reset's
release. ``bist_done`` rises about 5,140 ``clk_core`` cycles after the
release (two queue ports of 256 words in turn at ten operations a word), and
``bist_fail`` rises with it if any read differed. Both hold until the next
core reset, and ``STATUS`` bits 1 and 2 and each ``PSTATUS`` bits 2 and 3
show the same results. No event is taken in this mode. To leave it, assert
``rst_core_n``, clear ``bist_mode`` and release.
