Killinite-CLU specification
===========================

Killinite-CLU builds energy clusters for one eight-module region of the
calorimeter trigger. An event of 384 cell energies enters on a 64-bit
AXI4-Stream, four partitions of 96 cells run a cellular automaton that
labels every cell with its cluster seed, and the top sums energy and
position per cluster and sends the clusters, largest first, on a second
64-bit AXI4-Stream. The block is built on IHP SG13G2 and runs at 150 MHz.

This document is the reference for the RTL, the reference model and the
testbench. Port and register tables are in the interface description
(Killinite-CLU interface, all sections).

Names and sizes
---------------

=========================  ==============================================
item                       value
=========================  ==============================================
levels                     ``clu_part`` (partition), ``clu_top`` (top)
partition instances        ``u_part_nw`` (0), ``u_part_ne`` (1), ``u_part_sw`` (2), ``u_part_se`` (3)
lanes per partition        ``clu_pkg::LANES`` = 2 (3 builds, see Sizing)
cells per partition        96, numbered ``local`` 0 to 95
cells per lane             96 / LANES, lane ``l`` owns ``local`` (96 / LANES) l to (96 / LANES)(l + 1) - 1
cell number                9 bits, ``{part_id[1:0], local[6:0]}``
cell state                 label (9 bits, a cell number) and rank (8 bits)
clocks                     ``clk_core`` 150 MHz, ``clk_reg`` 25 MHz, ``scan_clk`` 25 MHz
modes                      ``func``, ``shift``, ``mbist``
=========================  ==============================================

Partition ``p`` holds region rows ``6p`` to ``6p+5``. Within a partition,
cell ``local`` lies in module ``m = local / 48`` at ``k = local mod 48``:

- column ``x = 8m + (k mod 8)``, 0 to 15
- row ``y = 6p + k / 8``, 0 to 23

The neighbor table, not the hardware, defines which cells are neighbors, so
any grid can be loaded. The testbench loads the hexagonal grid of this
geometry.

Event input
-----------

An event is 96 beats of ``evt_tdata[63:0]``. Beat ``b`` carries four 16-bit
energies, energy ``j`` in bits ``16j+15:16j``, for region cell
``c = 4b + j``, which is partition ``c / 96`` and ``local = c mod 96``.
``evt_tlast`` marks beat 95.

An event is accepted only if ``evt_tlast`` comes with beat 95 and on no
earlier beat. A malformed event (``evt_tlast`` early, or missing on beat
95) is discarded up to and including the next beat with ``evt_tlast``, the
partition input queues are rewound to the last complete event, and
``ABORT_COUNT`` is incremented. The event after it is processed normally.
This covers a source that was not reset while the core was.

Algorithm
---------

The reference model and the RTL follow these rules exactly.

Rank and activity
~~~~~~~~~~~~~~~~~

For energy ``E > 0`` let ``p`` be the position of its highest set bit
(0 to 15) and ``f4 = ((E << 4) >> p) mod 16`` the four bits below it.
Then ``rank(E) = 16p + f4``, and ``rank(0) = 0``. A cell is active when
``E >= THRESHOLD`` of its partition and ``rank(E) != 0``. An inactive cell
keeps rank 0.

Load
~~~~

Every cell starts with its own cell number as label and ``rank(E)`` as
rank if active, else rank 0.

Iterations
~~~~~~~~~~

Exactly eight iterations run. In each, every active cell takes the label
and rank of the best candidate among itself and its valid neighbors. A
candidate is better when its rank is higher, or, at equal rank, when its
label is lower. A neighbor entry with bit 9 set is no neighbor. Inactive
cells never change.

The order of updates is part of the function:

- Within a lane, cells are updated in place in increasing ``local`` order.
  Cell ``i`` sees the cells of its own lane below ``i`` with this
  iteration's result, and the others with the previous one.
- Cells of other lanes of the same partition, and cells of other
  partitions, are seen as they were at the end of the previous iteration,
  or after the load for iteration 1.

An event is unsettled when any cell's label or rank changed in iteration 8.

Split
~~~~~

After iteration 8, each cell with ``E != 0`` is assigned to clusters. Its
candidates are itself, if active, and each valid neighbor that is active
(rank not 0), with their final label and rank.

- No candidate: the cell is not clustered and contributes nothing.
- ``first`` is the best candidate. ``second`` is the best candidate whose
  label differs from ``first``'s.
- Without ``second``, all of ``E`` goes to ``first``'s label.
- With ``second``, ``d = first.rank - second.rank`` and
  ``frac = FRAC[min(d, 63)]``. ``first`` gets ``share1 = (E * frac) >> 6``
  and ``second`` gets ``share2 = E - share1``.

``FRAC[d]`` is ``round(64 / (1 + 2^(-d/16)))``, the energy ratio that the
rank difference implies, as below (index 0 to 63, eight a row):

::

   32 33 33 34 35 35 36 37
   37 38 39 39 40 41 41 42
   43 43 44 44 45 46 46 47
   47 48 48 49 49 50 50 51
   51 52 52 52 53 53 54 54
   54 55 55 55 56 56 56 57
   57 57 57 58 58 58 58 59
   59 59 59 59 60 60 60 60

Contributions
~~~~~~~~~~~~~

Each partition lists its contributions for the event in increasing
``local`` order: for a clustered cell, ``(first label, local, share1)``,
then, for a shared cell, ``(second label, local, share2)``. The list ends
with a terminator.

Accumulation
~~~~~~~~~~~~

The four lists are merged in a fixed rotation that restarts at partition 0
with each event: take the next entry of partition ``p``, waiting for it if
needed, then go to the next partition after ``p`` (cyclically) whose
terminator has not been taken. The terminator takes its turn but adds
nothing. The merge order, and so the result, depends only on the event and
the configuration.

Labels get cluster slots 0 to 63 in order of first appearance. A label
first seen when all 64 slots are taken is dropped: all its contributions
are ignored, it is counted once in the dropped count, and the event is
flagged as overflowed.

For each contribution of share ``s`` to a kept label, from the cell at
column ``x`` and row ``y``:

- ``esum += s``, 23 bits, saturating at 0x7FFFFF
- ``xsum += (s >> 10) * x``, 16 bits, saturating at 0xFFFF
- ``ysum += (s >> 10) * y``, 16 bits, saturating at 0xFFFF

Each saturates at every addition.

Sorting and output
~~~~~~~~~~~~~~~~~~

The kept clusters are sent in order of decreasing ``esum``, and at equal
``esum`` in order of increasing label. The header comes first.

=============  ========  ==========================================
beat           bits      field
=============  ========  ==========================================
header         15:0      event number: events sent since a core reset, modulo 2^16
header         22:16     clusters kept, 0 to 64
header         24        unsettled
header         25        overflow (at least one label dropped)
header         41:32     dropped labels
cluster        63:55     label (the seed's cell number)
cluster        54:32     esum
cluster        31:16     xsum
cluster        15:0      ysum
=============  ========  ==========================================

Unnamed bits are 0. ``clu_tlast`` marks the last beat of an event, which
is the header when no cluster is kept. Events leave in the order they
entered.

Neighbor table
--------------

Each lane has a 64x64 table. Word ``k`` (``k`` below 96 / LANES) holds the
neighbors of the lane's cell ``k``:

=========  ===========================================================
bits       field
=========  ===========================================================
9:0        neighbor 0: bit 9 set for none, else a cell number in 8:0
19:10      neighbor 1
29:20      neighbor 2
39:30      neighbor 3
49:40      neighbor 4
59:50      neighbor 5
60         export north: send this cell's state to partition ``p - 1``
61         export south: send this cell's state to partition ``p + 1``
63:62      unused, read back as written
=========  ===========================================================

A neighbor in another partition must lie in the facing boundary row of
one of the two row neighbors: row 5 (``k`` 40 to 47) of partition
``p - 1`` or row 0 (``k`` 0 to 7) of partition ``p + 1``. That cell's own
entry must carry the export flag toward the reading partition, and only
such boundary cells may carry export flags. Otherwise the value read is
undefined. An export flag toward a partition that does not exist (north in
partition 0, south in partition 3) has no effect. Neighbors in the same
partition, in any lane, need no flag. The order of the six neighbors does
not matter.

The restriction keeps each halo cache to the 16 cells of one boundary row,
indexed by ``{m, k mod 8}``, so a lane selects among 128 states rather
than 288. This cuts the select logic of a partition by more than half, and
every region geometry of the detector has its partition boundaries along
module rows.

A table word is written by configuration as two 32-bit halves. The low
half goes to a staging register. Writing the high half copies
``{high, staged low}`` and the word's address into the partition's pending
register. The pending word is written into the table when the partition is
between events, and no event starts while a word is pending. Software
writes the low half first, then the high half of the same word. When a
full word arrives while another is still pending, the configuration port
holds the request until the pending word is written. An event therefore
sees either the old or the new word in full. At most one event boundary
separates the write from its effect.

Partition
---------

Schedule
~~~~~~~~

The four partitions start together on ``seq_start`` and then run a fixed
schedule of 10 passes of ``PASS = 96/LANES + 10`` cycles each: the load,
iterations 1 to 8 and the split. That is 580 cycles at two lanes. In each
pass every lane issues its cells in order, one a cycle, then drains its
pipeline (4 cycles) and waits for the halo delivery (4 cycles) and two
cycles of margin, after which the snapshot and halo caches swap.

- Load: both ports of the input queue are read, the energies turned into
  the initial state, and boundary cells, found from the export flags of
  the table, send their initial state on the halo bus. The caches swap at
  the end of the load, so iteration 1 never sees the previous event.
- Iterations: the lane pipeline below. Each write-back of a cell with an
  export flag is sent on the halo bus in the same cycle.
- Split: each lane reads its table and the final states, finds ``first``
  and ``second`` and writes one record word per cell, lane 0 on port A
  and the other lanes on port B of the output queue.

``seq_done`` pulses at the end of the split, with ``seq_changed`` set when
the event is unsettled. ``seq_room`` is high while the partition is idle,
holds a complete event in its input queue, has room for 96 records in its
output queue and has no table word pending.

The schedule's latency is fixed, but the latency at the ports grows with
the event's contributions, which egress and the accumulator handle after
the split. From an event's last beat to its header, into an idle block with
``clu_tready`` high, it is 695 cycles at two lanes and 567 at three for an
event without contributions, and at most about 2,140 and 2,010 cycles for
the worst legal event (768 contributions that all miss the accumulator's
cache).

At three lanes a pass is 42 cycles, and lanes 1 and 2 take turns on port B
in the split, which takes 74 cycles. The schedule is then 452 cycles and an
event 455 from one start to the next, which misses the required interval of
427. That build is supported in the RTL but not signed off.

Lane pipeline
~~~~~~~~~~~~~

========  =====================================================================
stage     work
========  =====================================================================
issue     cell index to the table address
read      table word registered at the SRAM pins (5.25 ns access at slow corner)
select    six neighbor states from the own array, the partition snapshot and the two halo caches; own state
compare   best of the six neighbors, with forwarding of the result written one cycle before
last      best of that, the own state and the result written in the previous cycle; write-back
========  =====================================================================

A result written by cell ``i-1`` is forwarded into the last stage of cell
``i``, and one written by cell ``i-2`` into its compare stage. Results of
cells ``i-3`` and before are in the array when cell ``i`` selects. The
testbench exercises neighbors at distances 1, 2, 3 and 4.

Halo exchange
~~~~~~~~~~~~~

The halo bus has ``LANES`` 32-bit slots toward the north neighbor (slot
``l`` for lane ``l``), then ``LANES`` toward the south.

========  ===================
bits      field
========  ===================
31        valid
30:24     ``local`` of the sender's cell
23:15     label
14:7      rank
6:0       0
========  ===================

``halo_out_data`` is registered in the partition, the halo switch registers
it once and drives the neighbor's ``halo_in_data``, which the partition
registers before writing its shadow cache: four cycles from write-back to
the shadow. The switch gives partition 0 no north input and partition 3 no
south input (all slots invalid). ``halo_out_valid`` is high while any slot
is valid, ``halo_in_valid`` likewise.

Queues and records
~~~~~~~~~~~~~~~~~~

The input queue (two-port 256x32) holds five event slots of 48 words at
words ``48s`` to ``48s+47``; word ``w`` of a slot holds the energies of
``local`` ``2w`` (bits 15:0) and ``2w+1`` (bits 31:16). Ingress writes on
port A, the load reads both ports, and egress reads port B. A slot is
freed when egress of its event ends.

The output queue (two-port 256x32) holds records as a ring of 256 words,
96 per event:

=========  =================================
bits       field
=========  =================================
8:0        first label
17:9       second label
23:18      fraction to the first
24         clustered
25         shared
31:26      0
=========  =================================

Egress reads record ``r`` and the energy of ``local r`` on port B of both
queues, outside the load and the split, and sends the contributions.

An egress word is ``{label[8:0], local[6:0], share[15:0]}`` (label in bits
31:23). The terminator is label 0x1FF with ``local`` and share 0, sent with
``egr_last``.

Top
---

Distributor
~~~~~~~~~~~

The distributor takes one beat at most every two cycles and writes its low
and high 32 bits as two words to the partition that owns it (beats 0 to 23
to partition 0, and so on). The last word of each partition's portion is
held back and sent, with ``ing_last``, only after beat 95 came with
``evt_tlast``. A malformed event is ended by ``ing_abort`` to all four
partitions instead, which rewinds each input queue to its last complete
event. ``evt_tready`` is low during a core reset, in ``mbist`` mode, and
while a target partition has no room. At an event boundary it is also low
while ``CONTROL.enable`` is 0 and while the block holds 8 events that were
taken and not yet sent. A sink that holds ``clu_tready`` low therefore
stops the input at 8 events, or earlier where the partitions' queues fill
first, and no event is lost.

Once all four partitions show ``seq_room``, the top pulses ``seq_start``
to all four in the same cycle.

Accumulator and sorter
~~~~~~~~~~~~~~~~~~~~~~

The accumulator merges the four egress streams in the rotation above. It
keeps each cluster's sums in one of two 64x64 tables (one accumulates while
the sorter reads the other) through an 8-line write-combining cache, and
the label-to-slot map in registers. Each table is single-port, so a cache
miss on a slot that was evicted costs a read and a write. A worse event
(many narrow clusters interleaved across partitions) is not lost: the
output queues fill, ``seq_room`` falls and ``evt_tready`` holds the next
event.

The table word is ``{label, esum, xsum, ysum}`` in the cluster beat's
layout. The label-to-slot map is a search of the 64 slot labels, with one
register a cell for labels already dropped. The sorter sends the header,
then repeatedly scans the finished table and keeps the 16 largest keys
``{esum, ~label}`` below the last cluster sent, which it sends before the
next scan. Four scans cover 64 clusters in about 340 cycles. ``clu_tvalid`` waits for ``clu_tready`` as AXI4-Stream
requires.

Configuration
-------------

SPI frame
~~~~~~~~~

``clk_reg`` runs continuously. The host drives ``spi_cs_n`` and ``spi_mosi``
and samples ``spi_miso`` at rising edges of ``clk_reg``; the target
samples ``spi_mosi`` at rising edges and changes ``spi_miso`` just after
them. Bits are sent most significant first. Counting the rising edges of a
frame from 0, with ``spi_cs_n`` low:

==========  ========  =============================================
edges       driver    content
==========  ========  =============================================
0           host      1 for a write, 0 for a read
1 to 16     host      address[15:0]
17 to 48    host      write: data[31:0]
17 to 32    none      read: 16 wait clocks
33          target    read: ready bit
34 to 65    target    read: data[31:0] when ready, else 0
==========  ========  =============================================

A write is applied only if all 49 bits came before ``spi_cs_n`` rose. A
frame that ends early is ignored. ``spi_cs_n`` stays high for at least one
clock between frames. ``spi_miso`` is 0 outside the ready and data bits.

The ready bit is 1 when the read returned within the wait clocks. A table
read can wait up to one pass (58 cycles) for its lane's table port, which
the 16 wait clocks (96 core cycles) cover. A read of a core register while
the core is in reset returns ready 1 and the word 0x80000000 (``STATUS``
with only the core-reset bit).

Address map
~~~~~~~~~~~

Address bits 15:12 select the block: 0 the top's registers, 1 to 4
partitions 0 to 3 with ``cfg_addr = address[11:0]``. Other addresses read
as 0 and ignore writes. Each address holds one 32-bit register.

Top registers:

=======  ================  ====  ===========  ==========================================
address  name              type  reset        content
=======  ================  ====  ===========  ==========================================
0x0000   ID                ro    0x434C5502   0x434C5500 plus LANES
0x0001   STATUS            ro    0            0 busy, 1 bist_done, 2 bist_fail, 31 core in reset
0x0002   CONTROL           rw    0x00000001   0 enable: events are accepted
0x0003   EVENT_COUNT       ro    0            events sent, 16 bits
0x0004   UNSETTLED_COUNT   ro    0            unsettled events sent, 16 bits
0x0005   OVERFLOW_COUNT    ro    0            overflowed events sent, 16 bits
0x0006   ABORT_COUNT       ro    0            malformed events discarded, 16 bits
0x0007   SCRATCH           rw    0            32 bits
=======  ================  ====  ===========  ==========================================

Partition registers (``cfg_addr``):

=====================================  ==========  ====  ========  =====================================
cfg_addr                               name        type  reset     content
=====================================  ==========  ====  ========  =====================================
0x000                                  THRESHOLD   rw    0x0010    15:0 activity threshold
0x001                                  PSTATUS     ro    part_id   0 busy, 1 pending, 2 bist_done, 3 bist_fail, 5:4 part_id
0x400 + lane*128 + word*2 + half       TABLE       rw    --        neighbor table half, low (0) or high (1)
=====================================  ==========  ====  ========  =====================================

Reading a table half returns the committed table, not the staging or
pending register. THRESHOLD is taken when an event starts, so a write
during an event applies from the next one. Register bits without a name
read as 0.

Partition configuration port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is taken when ``cfg_valid`` and ``cfg_ready`` are both high. A
read answers with one ``cfg_rvalid`` pulse and ``cfg_rdata``; the top
issues the next request only after the answer. A write has no answer.

Clocks and resets
-----------------

- ``clk_core`` enters at the north end of the spine and runs to a root at
  the spine centre, where a test clock mux selects ``scan_clk`` when
  ``test_mode`` is 1. The same kind of mux selects ``scan_clk`` for the
  ``clk_reg`` domain. Clock gates sit at unit level, never at the root.
- ``clk_reg`` clocks only the SPI target and the register side of its
  crossing. All crossings are at the top. Partitions have one clock.
- ``rst_core_n`` and ``rst_reg_n`` assert asynchronously and are released
  through a synchroniser on their own clock. In test mode the reset pins
  drive the registers directly.

A core reset alone stops the partitions and the top's core logic.
``evt_tready`` and ``clu_tvalid`` stay low, events in flight are lost, and
SPI reads of core registers return the core-reset word. Registers return
to their reset values and staged or pending table words are lost, while
the neighbor tables keep their contents. After release, ``evt_tready``
stays low for two ``clk_core`` cycles and rises on exactly the third rising
edge, because the synchroniser takes two edges and ``evt_tready`` is a
register loaded on the next. This holds outside ``mbist`` mode, for a
release that meets the synchroniser's setup time.

The assertion of a reset is not timed, and it reaches the flops of different
units at different times while the SRAM clocks run. Every SRAM enable, write
and read strobe is therefore a flop that a reset only clears, or an OR of
such flops, loaded from the next state of the units that decide it, so a
reset never starts an SRAM operation. A strobe that a clock edge loads while
the reset spreads is cleared when the reset reaches it, before the next
edge, because the reset's timed release reaches every flop within a clock
period. A table word whose write is under way in the cycle in which the reset
arrives may be left undefined.

A register-domain reset alone aborts any SPI frame and leaves event
processing and configuration as they are. The SPI target leaves reset two
``clk_reg`` edges after ``rst_reg_n`` rises. A frame whose ``spi_cs_n``
fell before that is ignored as a whole, never decoded in part, and the next
frame is taken normally. The crossing's request is cleared
by either reset, with release on ``clk_reg``, so no write occurs without a
frame. Its address and data registers have no reset and hold still until
the handshake ends, so a write caught by the reset completes with its own
data or is dropped, never applied with other data.

The crossing is a four-phase handshake: the register side raises a request
with address, data and direction held, the core side performs the access
and raises an acknowledge with the read data held, the register side drops
the request, and the core side drops the acknowledge.

Test
----

- ``test_mode`` and ``bist_mode`` are static: they are set while
  ``rst_core_n`` is asserted and held until the next reset.
- Scan: each partition has four chains and the top eight, which carry the
  partition chains: top chain ``2p + h`` runs through partition ``p``'s
  chains ``2h`` and ``2h+1`` and then the top's own flops. ``scan_en``
  selects shift. Lockup latches join chains across a level or clock tree.
- BIST: with ``bist_mode`` at 1 from before the core reset's release, every
  SRAM runs March C- (``{up w0} {up r0 w1} {up r1 w0} {down r0 w1} {down r1
  w0} {up r0}`` on all-zero and all-one words) through its BIST port, each
  port of a two-port macro in turn. ``bist_done`` rises when all are
  finished and ``bist_fail`` with it if any read differed. Events are not
  accepted in this mode. A finished test leaves every word of every SRAM at
  0, and the neighbor tables keep that content through the core reset that
  ends the mode, so a table word written before the test reads 0 after it.

Sizing
------

``LANES`` is read from ``clu_pkg`` by both levels, so no hardened instance
has a parameter override. LANES = 1 would need 96 table words per lane and
is not supported. The choice of 2 and its cell counts are recorded in the
integration notes.
