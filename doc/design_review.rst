Killinite-CLU design review
===========================

The architecture plan was reviewed before design work by working concrete
cases through it: budgets recomputed, timing followed across boundaries and
corners, the clock and power plans checked, and the design's hazards played
out cycle by cycle. Only faults that could be shown with a failing case were
kept. Rows R1 to R12 come from the first review. Rows S1 to S5 come from a
second review of the plan with those fixes in, and each of them held for the
plan as it then stood. Every fix is now part of Killinite-CLU
specification, or of Killinite-CLU floorplan, clocking and power for the
floorplan rows. The last column names the testbench run (``+test=NAME``),
the sign-off check or the project script that covers the case.

A later change to the architecture gets the same review and adds rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At LANES = 3 the lanes shrink to 32 cells but the load and split passes
       did not, so an event took 480 cycles against the 427 allowed. The halo
       bus had slots for two lanes only. At LANES = 1 a lane's 96 cells fit
       neither a 64-word table nor a 6-bit index.
     - high
     - The load reads both input-queue ports and the split writes both
       output-queue ports, the halo bus has 64 bits per lane, and a cell
       number is ``{part_id, local[6:0]}``. An event is 10 passes of
       96 / LANES + 10 cycles, with a longer split at three lanes (see S5).
       LANES = 1 is not supported.
     - ``+test=sustained`` (cycle count and interval), and lint and
       elaboration of the RTL at LANES = 3
   * - R2
     - Passing LANES as a parameter to the partition instances breaks the
       sign-off rule that a hardened block has no parameter override, and
       setting it at one level only lets the levels disagree.
     - medium
     - LANES is a constant in ``clu_pkg``, read by both levels.
     - ``signoff run --only design`` at both levels
   * - R3
     - With ``clk_reg`` as an SPI clock that stops between frames, the reset
       synchroniser releases only on the first two edges of the next frame,
       so the first frame after any reset is decoded two bits short.
     - high
     - ``clk_reg`` runs continuously at 25 MHz, frames are marked by
       ``spi_cs_n``, and the reset release is synchronised on ``clk_reg``.
     - ``+test=reset_reg`` (access in the first cycle after release)
   * - R4
     - A read left about 20 ns between the last address bit and the first
       data bit. The request needs about that long to cross, a table read can
       wait about 60 core cycles for its lane, and the answer needs two
       ``clk_reg`` edges to come back.
     - medium
     - Read frames carry 16 wait clocks (96 core cycles) and a ready bit
       before the data. A table read waits at most one pass (58 cycles).
     - ``+test=spi`` (table reads during traffic)
   * - R5
     - ``rst_reg_n`` asserted just after a write frame, while the core side
       already sees the request, cleared the address and data, and the core
       wrote 0 to register 0 during traffic.
     - medium
     - The crossing's address and data registers have no reset and hold still
       until the handshake ends, so a write caught by the reset lands with its
       own data or not at all. The request itself is covered by S3.
     - ``+test=reset_reg`` (reset in mid-write with traffic running,
       registers read back)
   * - R6
     - A 60-bit neighbor entry is written as two 32-bit frames about 1.9 us
       apart. Neighbor 3 (bits 39:30) spans both halves, so events in between
       link a cell that is in neither version of the table.
     - medium
     - The low half is staged and the whole word is written with the high
       half at an event boundary. S1 completes this fix.
     - ``+test=spi`` (table rewrite during traffic)
   * - R7
     - With select, compare and last compare in separate stages, cell
       ``i-2`` is written back in the cycle in which cell ``i`` selects, so
       neighbors at distance 2 or 3 are read stale and the RTL departs from
       the in-place order of the model.
     - high
     - The result of cell ``i-1`` is forwarded into the last stage of cell
       ``i`` and that of ``i-2`` into its compare stage. Cells ``i-3`` and
       earlier are read from the array.
     - ``+test=forwarding`` (neighbors at distances 1 to 4)
   * - R8
     - The caches swapped only at the end of an iteration and the load sent
       nothing, so iteration 1 read the previous event's boundary states. A
       stale label of high rank entered and spread for eight iterations.
     - high
     - Boundary cells send their initial state during the load, and the
       caches swap at the end of the load.
     - ``+test=forwarding`` (back-to-back events, high-rank boundary label in
       the first only)
   * - R9
     - A shared cell needed two labels, a fraction and its 16-bit energy,
       which took two output-queue words. With 20 shared cells a partition
       the event no longer fitted in 640 cycles.
     - high
     - One 32-bit record per cell holds both labels, the fraction and flags.
       Egress reads the energy from the input queue, which keeps each event
       until its egress ends.
     - ``+test=sustained`` and ``+test=virus`` (interval)
   * - R10
     - The single-port tables serve one update every two cycles, 320 an
       event. One-cell-wide clusters interleaved across lanes and partitions
       defeat a small cache and need about 768 port cycles.
     - medium
     - An 8-line write-combining cache sits in front of the ping-pong tables.
       When the accumulator falls behind, the output queues fill, ``seq_room``
       falls and ``evt_tready`` holds the next event, so nothing is lost.
     - ``+test=accworst`` (interval printed, every cluster checked)
   * - R11
     - The partitions reached the die edge, so the top had vertical metal
       only in the spine and each tap fed only the TopMetal2 straps beneath
       it. A resistive estimate put the spine centre at 1.5 to 1.9% against
       the top's 1.12%.
     - medium
     - 30 um at the west and east edges carry a TopMetal1 and TopMetal2 ring
       that spreads each tap's current to every strap.
     - Sign-off IR at the top, with the drop at each tap and at the spine
       centre in the run record
   * - R12
     - Raised: with 3.3 ns of output delay and up to 6.0 ns of insertion
       delay the cluster outputs would miss setup by about 1 ns.
     - medium
     - None needed. Port budgets count from the mean clock arrival at the
       registers, so insertion delay does not consume the output budget. The
       6.0 ns cap is checked on its own.
     - Sign-off port budgets at the top, and the insertion-delay script
   * - S1
     - An SPI write takes at least 48 ``clk_reg`` cycles (288 core cycles)
       and an event about 580. A word waiting for the event boundary shared
       its register with the staged low half, so the next entry's low half
       could overwrite it before it reached the table, and the table got
       halves of two entries.
     - high
     - A staging register takes the low half, and a separate pending register
       takes the full word with the high half. The pending word is written
       between events, no event starts while a word is pending, and the
       configuration port holds a new word until the pending one is written
       (Killinite-CLU specification, Neighbor table).
     - ``+test=spi`` (table rewrite during traffic)
   * - S2
     - A core reset in the middle of an event left the stream misaligned,
       because the source is not reset and continues the event after the
       release.
     - high
     - An event is accepted only if ``evt_tlast`` comes on beat 95 and on no
       earlier beat. Otherwise it is discarded through the next
       ``evt_tlast`` and the input queues are rewound with ``ing_abort``.
       Each partition's last word is held back until the event is known to be
       good (Killinite-CLU specification, Event input and Distributor).
     - ``+test=reset_core`` and ``+test=malformed``
   * - S3
     - The crossing's request register had no defined power-up value, so a
       random write could take place when the core reset was released.
     - medium
     - The request is cleared by either reset and released on ``clk_reg``.
       Only the address and data registers have no reset (Killinite-CLU
       specification, Clocks and resets).
     - ``+test=reset_reg``, ``+test=reset_core`` and the four-state
       simulation (no unknown control output after reset)
   * - S4
     - Which 64 clusters were kept in an overflowing event depended on the
       order in which the egress streams arrived.
     - medium
     - The merge takes the partitions in a fixed rotation that restarts at
       partition 0 with each event and waits for unfinished streams. The
       first 64 labels in that order are kept (Killinite-CLU specification,
       Accumulation).
     - ``+test=overflow``
   * - S5
     - The initial halo exchange did not fit the 30-cycle load, because the
       export flags need 48 table reads a lane.
     - high
     - The load is a full pass of 48 + 10 cycles like an iteration. An event
       is 10 passes, 580 cycles at two lanes, within 640. At three lanes it
       misses 427, and that build is not signed off (Killinite-CLU
       specification, Schedule).
     - ``+test=sustained`` (interval and cycle count) and
       ``+test=forwarding``
