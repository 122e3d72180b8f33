Killinite-CLU verification plan
===============================

Killinite-CLU is verified against its specification by one self-checking
testbench of the top, ``clu_tb``, which uses a reference model as its
scoreboard. The design stands once in the bench, as ``dut``. The partition has
no bench of its own. All four copies are checked where they stand, and the
partition's sign-off level takes its activity from ``u_part_nw``. Sign-off
runs the bench on the RTL and on the netlists, and a few scripts of the
project cover what sign-off does not measure.

Status at this commit: the twelve runs pass on the RTL, and in sign-off's
gate simulation of both netlists from random starts and from all ones. At
the partition's sign-off in the closing run they took 52.4 s of simulation
together (sign-off's ``rtl_simulation_s``; 51.6 s at the top's), and
sign-off's bench check 102 s with the bench's build, with the rest of the
closing run on eight threads and a CI run on the same machine. The closing
run (run records Partition sign-off 11 and Top sign-off 11) gave SIGNOFF PASS
at both levels, with 93% of mutants at the partition (80% in control logic)
and 90% at the top (90% in control logic), and coverage of 99.69% of lines
and 99.64% of branches at the partition and 99.80% and 99.42% at the top.
The four-state, scan shift, BIST, power, clock, flat timing (func, shift and
mbist), virus and IR map scripts pass on the final netlists in that run, and
the wide-metal space check on its layout, run afterwards. The reset skew
check, which the closing run does not include, passes on the RTL in CI.
Earlier records set the bench check's 48 to 51 s on
a loaded machine (Partition sign-off 3 and 6), 85.9 s in Partition sign-off
8 and 61 s in Partition sign-off 9, against the 40 s aim below; the runs'
own simulation time, which the aim is about, was 22.4 s in Partition
sign-off 6, 16.8 s in Partition sign-off 8, 27.5 s in Partition sign-off 9,
37.9 s in Partition sign-off 10, after the runs' new backlog and busy cases,
and 52.4 s here, with the same bench and RTL, while a CI run shared the
machine.

Reference model
---------------

The model is a SystemVerilog package written from the specification
(Killinite-CLU specification, Algorithm and Sorting and output), not from
the RTL. It takes the neighbor tables of every partition and lane, the
thresholds and one event, and returns the beats that the block must send for
that event, header first. It keeps the in-place order within a lane and the
snapshots across lanes and partitions, so the RTL has to match it cell by
cell, unsettled events included. The fraction table is typed in from the
specification.

Every run starts with a self-check of the model on a few hand-worked cases,
such as two isolated seeds and a shared cell with a known rank difference.

Testbench
---------

The bench drives the event stream, honouring ``evt_tready``, with random
gaps in some runs, and takes the cluster stream with a random ``clu_tready``
in some runs. An SPI host sends frames as the specification gives them and
retries a read whose ready bit is 0. The standard table is the hexagonal grid
of the region (16 columns by 24 rows), with export
flags where a row neighbor in another partition reads the cell. Runs that
need other neighbor patterns load tables of their own.

The scoreboard compares every output beat with the model, event numbers,
flags and counts included, as well as every SPI read and the handshakes.
During a core reset it checks that ``evt_tready`` and ``clu_tvalid`` stay low.

The bench follows the rules that sign-off sets for it:

- It builds in Verilator (``--binary --timing``) and also runs in the
  four-state simulator.
- It overrides no parameter, reaches nowhere inside ``dut``, and uses no DPI
  and no file output.
- Each run has a watchdog and ends with ``BENCH PASS`` when it passes. A
  mismatch prints ``BENCH FAIL`` or raises ``$error``.
- ``clk_core`` takes its period from ``+period_ns``, which sign-off adds.
- No output is judged before the reset has acted, because gate-level runs
  start from random register and memory contents.
- The twelve runs together take less than 40 seconds.

Runs
----

================  ====================================================================
run               checks
================  ====================================================================
``sustained``     Back-to-back sparse events on the standard table (a few clusters,
                  some shared cells, noise below threshold). The interval must be at
                  most 640 cycles. Its activity is the sustained load for power.
``virus``         Full-occupancy events whose energies alternate from event to event,
                  so that every lane changes state in every iteration while every SRAM
                  cycles. Its activity is the virus load for power and IR drop.
                  ``clk_reg`` stays at 40 ns throughout, table load included, where
                  the other runs load tables with ``clk_reg`` copying the core clock.
``idle``          Configuration, then a long stretch with clocks running and no
                  events, then one event to show that the block still works. Its
                  activity is the idle load for power.
``spi``           Every register: reset values, reads and writes, read-only and
                  unmapped addresses, table read-back, and table reads while events
                  run. A ``STATUS`` read placed at each cycle from 12 before to 12
                  after the last beat of a lone event must find the block busy. A
                  table rewritten during traffic must switch from the old to the new
                  table at one event boundary, with every event matching one
                  of the two. ``clk_reg`` runs at 40 ns. The run ends with table
                  words rewritten with their own values while events run back to
                  back, high halves repeated so that one waits behind a pending word,
                  first at 40 ns and then with ``clk_reg`` copying the core clock.
                  Every event must match the model, one must be taken at least every
                  1,200 cycles, and the words must read back unchanged.
                  ``+test=table_rewrite`` runs this part alone on a fresh table, and
                  is not listed because sign-off takes at most twelve runs.
``reset_core``    A core reset alone in the middle of an event's input. The source
                  goes on with its beats after the release, so the rest of that event
                  is discarded (``ABORT_COUNT`` 1) and the next event must be right.
                  An SPI read during the reset returns 0x80000000, an event is offered
                  in the first cycle after the release, and registers are back at
                  their reset values.
``reset_reg``     A register-domain reset alone during traffic and in the middle of
                  a write frame. Events go on and match, the register written holds
                  its old or its new value, and an SPI access in the first cycle
                  after the release works.
``overflow``      Events with more than 64 clusters. The 64 kept follow the merge
                  rotation, and the dropped count and overflow flag are right. Sums
                  saturate.
``unsettled``     Events that do not settle in eight iterations. The flag and
                  ``UNSETTLED_COUNT`` are right, also for one taken behind five
                  empty events while ``clu_tready`` is held low for 9,000 cycles.
``forwarding``    Tables with neighbors at distances 1, 2, 3 and 4 in a lane, whose
                  labels must pass through in-place updates. Two back-to-back events,
                  the first leaving a high-rank label on boundary cells and the second
                  with none there, which must not see it.
``accworst``      The accumulator's worst pattern (one-cell-wide clusters interleaved
                  across partitions and lanes) with backpressure on ``clu_tready``.
                  Nothing is lost, and the interval is printed without a bound. Nine
                  and then sixteen empty events are offered while ``clu_tready`` is
                  held low for 9,000 and 20,000 cycles. At most eight may be taken
                  and not yet sent, ``STATUS`` must read busy throughout, and all
                  must then be sent in order.
``mbist``         ``bist_mode`` at 1 before the core reset's release. ``bist_done``
                  rises, ``bist_fail`` stays 0, the status bits agree, and no event is
                  accepted.
``malformed``     An event with an early ``evt_tlast`` and one without ``evt_tlast``
                  on beat 95, each followed by a good event that must be right.
                  ``ABORT_COUNT`` counts both.
================  ====================================================================

Figures
~~~~~~~

``sustained``, ``virus`` and ``accworst`` print ``FIGURE
event_interval_cycles N``, the mean spacing in ``clk_core`` cycles between
accepted ``evt_tlast`` beats in the steady state. Sign-off bounds the figure
at 640 cycles, and it reads the figure from the run of the power workload,
which is ``virus``. The virus therefore has to hold the 640-cycle interval
too. The ``accworst`` figure is only recorded.

Sign-off checks
---------------

Sign-off uses the runs in four checks:

- The bench check runs each of them on the RTL, at every landing.
- Gate-level simulation runs each of them on the synthesised and on the final
  netlist, from three random start states and from all ones, with cells from
  Liberty and no delays. The SRAMs are the kit's models, and ``scan_en`` is
  held at 0.
- Mutation testing starts with the first landing whose bench passes. The runs
  must catch 26 of 30 mutants drawn over all modules and 14 of 20 in control
  logic, and a survivor is answered with a better test.
- Coverage counts from RTL freeze. All runs together must reach 90% of the
  RTL's lines and branches, and each exclusion has a written reason.

Equivalence of the netlists to the RTL, timing in each mode and corner, and
the layout checks are also sign-off's. CI runs at every landing: the lock,
design, bench and mutation checks of the top, the design and bench checks of
the partition, coverage, synthesis, the flow of both levels through detailed
routing and the final report with a check of the flow's reports, the early
constraint checks of each level, the floorplan check and its failing case,
the failing cases of the project scripts, and an equivalence proof of each
level's last netlist. ``make
signoff`` runs the full sign-off of both levels and the scripts below.

Mutants
-------

Each survivor of the mutant check is answered from the specification where
some legal use shows it at the ports. We added these checks to the bench:

- After every release of the core reset outside ``mbist`` mode, ``evt_tready``
  must be low after the first two ``clk_core`` edges and high after the third
  (Killinite-CLU specification, Clocks and resets). The bench releases the
  reset at a falling edge, so the count has no race. This catches a
  synchroniser that releases one edge early.
- ``forwarding`` turns the six neighbor fields of each table word by the
  cell's index, so that the in-lane neighbors stand in every field, and adds
  one event per lane with the rank falling along that lane of every partition
  and every other cell empty. The top label then crosses the lane in the
  first iteration. A forwarding path lost in one field delays it by one
  iteration at every cell whose chain neighbor stands in that field, and the
  empty lanes close the detours, so the event fails where those delays add
  up to eight or more. That is the case for field 3 of lane 0 in partition
  0, which has nine such cells. Fields with fewer are left to the other
  events.
- ``mbist`` enters the mode under a core reset after writing one word of each
  neighbor table, and reads those words back as 0 after leaving it
  (Killinite-CLU specification, Test). A table engine that skipped its March
  would otherwise finish unseen, because the queue engines run longer.

The mutant check gave these results with the default draw, before the
change in the last whole sign-off of each level, and after it in the
mutant check of each level alone:

=========  =======  ===============  ===============
level      draw     before           after
=========  =======  ===============  ===============
top        all      27 of 30 (90%)   28 of 30 (93%)
top        control  18 of 20 (90%)   18 of 20 (90%)
partition  all      27 of 30 (90%)   28 of 30 (93%)
partition  control  16 of 20 (80%)   16 of 20 (80%)
=========  =======  ===============  ===============

The core reset synchroniser with its first stage stuck at 1 (top) and the
distance-1 forwarding of lane 0 lost in neighbor field 3 (partition) are now
caught. The table check catches no survivor of this draw.

These survivors are left, because no legal use shows them at the ports:

- The write enable of a queue port's March engine inverted, in the engine or
  at the macro pin, and a table engine's write enable stuck at 1. At the top
  these hit port B of the output queues of ``u_part_nw`` and ``u_part_se``,
  and in the partition port B of the output queue, port A of the input queue
  and the table of lane 1. A read is then also a write of the expected word,
  which the kit's SRAM model passes through to its output in the same
  access, so every compare passes. In the last element every read writes 0,
  so the memory ends as the March leaves it. Only a faulty bit cell would
  show the change, and the bench may not reach into the design to make one.
  The BIST stuck bit script injects such faults on the netlists.
- The fail flag of the output queue's port B engine stuck at 0 (partition).
  This too needs a faulty bit cell.
- An input queue port A engine that never runs (top, ``u_part_sw``), and an
  output queue port A engine whose done rises one cycle early (partition).
  Port B then starts early, but the other queue's two ports run exactly as
  long, so the partition's ``bist_done`` rises on the same edge. The status
  registers give no result for a single port.
- ``event_ready`` of the ingress of ``u_part_sw`` stuck at 1 (top). A start
  needs ``seq_room`` of all four partitions. Partition 3 takes the last word
  of an event no earlier than partition 2, and a partition whose ingress is
  held because all five slots are used still has at least two events
  waiting, because the output queue's room lets at most three be loaded and
  not yet freed. The flag of partition 2 therefore never decides a start.
- The output queue's port B read flag stuck at 1 (partition). The pin
  register then loads in every cycle, but the macro output only changes on a
  read, and egress takes the register exactly two cycles after its own read,
  so it sees the same word.

The checks lengthen only two runs in simulated time, ``forwarding`` from 321
to 329 us and ``mbist`` from 73 to 78 us, which adds about 0.2 s to the
twelve runs. The bench check of the top measured 41 s for them before the
change, on a shared machine where two runs of the same bench differ by a
few seconds. After the change the twelve runs pass on the RTL, also from
random starts 1 to 9 and from all ones, and ``mbist`` and ``forwarding``
pass in the four-state simulator. The coverage check gives 99.79% of lines
and 99.55% of branches for the top and 99.66% and 99.60% for the partition.
Gate simulation was not repeated for this change.

Project scripts
---------------

These checks are the project's own. Each fails when it cannot run, so a
missing tool or input, a crash or a timeout counts as a failure.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - script
     - what it does
     - passes when
   * - scan shift
     - In shift mode, shifts a pattern through each of the eight top chains of
       the final netlist at 25 MHz, through the partitions' chains.
     - each chain's length at ``scan_out`` equals its register count, the
       pattern comes out unchanged, and every scan register is on one chain
   * - four-state simulation
     - Runs a reset and a few events on the RTL and the synthesised netlist in
       the four-state simulator, with every register and memory starting
       unknown.
     - from the reset on, ``evt_tready``, ``clu_tvalid``, ``clu_tlast``,
       ``spi_miso``, ``bist_done`` and ``bist_fail`` are never unknown, and
       ``clu_tdata`` is known on every valid beat
   * - flat timing
     - Reads the final netlists and parasitics of both levels (each partition
       copy by its path) and times the whole block in the functional mode at
       the slow and fast corners, with the cells' Liberty of the flow
       platform, as sign-off has it.
     - setup and hold slack are not negative on any path, the paths that
       cross the partition boundary included
   * - insertion delay and skew
     - In the same flat session, measures the ``clk_core`` latency from its pin
       to every register and SRAM clock pin in both levels.
     - the largest latency is at most 6.0 ns and the spread at most 0.7 ns, at
       both corners
   * - power
     - Computes power of the final netlists with their parasitics at the
       typical corner, from the activity of ``idle``, ``sustained`` and
       ``virus``. Standard-cell power is the total less the SRAMs.
     - idle standard-cell power is at most 15% of sustained, and virus
       standard-cell power at least 1.3 times sustained
   * - BIST stuck bit
     - Runs ``mbist`` on the final netlists of both levels, once clean and
       once each with one bit of one SRAM held at a stuck value (a lane table
       of ``u_part_nw`` at 0, the input queue of ``u_part_se`` at 1 and an
       accumulator table at 1), by a module that the script binds into the
       bench.
     - the clean run passes, and each faulty run fails on ``bist_fail``, with
       the faulty partition's and the top's status set and the stuck bit
       written to its other value and held at every clock edge
   * - LANES = 3 build
     - Lints and elaborates both levels with a copy of ``clu_pkg`` at
       LANES = 3, made under build/.
     - no error
   * - floorplan check
     - Holds the placed design and the flow settings to the floorplan and
       scan targets (utilisation, keep-outs, pin sides, macro orientation,
       routing layers, channels, chains).
     - every item within its target
   * - wide-metal space
     - Reads the top's final GDS, the partitions' in it, and finds each
       TopMetal2 space under 5.0 um beside a part of a line wider than
       5.0 um where the two run side by side for more than 50 um (the kit's
       rule TM2.bR, with the values of its rule table). The kit's deck, which
       sign-off's drc runs, writes this rule so that it reports nothing.
     - no marker
   * - reset skew
     - Runs ``+test=reset_skew``, which is not one of sign-off's runs, on the
       RTL built with Verilator's semantics, where a force on a port acts on
       that instance alone. A wrapper forces the reset of one unit early or
       late around one ``clk_core`` edge of a core reset, for every unit
       whose flops reach an SRAM pin in ``u_part_nw`` and at the top, while a
       table word is pending, a table read waits and the queues and cluster
       tables are full. CI runs it at every landing.
     - no SRAM enable or write pin rises from the window's start to the
       release, every pin is low once every unit is in reset, the neighbor
       tables keep their contents, and the bench passes

The partition's IR drop is judged by its sign-off at the activity of
``u_part_nw`` alone. The power of the other copies, and their drop, have not
been computed.

Power virus
-----------

The ``virus`` run fills every cell of every event above threshold, and the
low bits of each energy alternate between two patterns from one event to the
next. It is meant to change the state of every lane in every iteration while
every SRAM cycles. ``make virus-report`` measures this in the run's power
window. It runs ``+test=virus`` on the RTL in the simulator with a monitor
bound into the bench. The monitor is compiled in for this run only and is not
in the bench's file list, because sign-off also runs the bench on the netlists.

The monitor samples on the falling edge of each clock it watches:

- A lane's state is its cell state array (``lane_array`` of the partition).
  An iteration ends in the cycle in which ``swap`` is high during an iteration
  pass (``mode_iterate``). The lane changed in that iteration when its array
  differs from the one at the end of the previous pass.
- The lanes' ``lane_changed`` strobes are counted per iteration too, and the
  report fails when they disagree with the arrays.
- An SRAM is enabled in a cycle of its clock when the macro's memory enable
  (``A_MEN`` or ``B_MEN``) is high, or its BIST enable while ``bist_en`` is
  high.

The window is the bench's, from the eighth to the fourteenth accepted
``evt_tlast``, and the monitor's counts are taken at exactly those beats. The
report prints a line for each lane and each SRAM and passes when every lane
changed state in every iteration of the window and every port of every SRAM
was enabled at least once. It fails on a bench failure, a missing figure or
a line it cannot read. ``make virus-rejects-steady-run`` runs it on
``sustained``, which must fail.

Results
~~~~~~~

We ran ``make virus-report`` on the RTL and bench of commit d0a3a0a (about
15 s). It printed ``VIRUS PASS``. The window runs from 1,566,413 to
1,590,478 ns, 3,610 ``clk_core`` cycles, and the run's event interval is
601.7 cycles.

Every lane of the four partition copies went through 50 iterations in the
window and changed state in all 50.

=============  ===========  ===========
copy           lane 0       lane 1
=============  ===========  ===========
``u_part_nw``  50 of 50     50 of 50
``u_part_ne``  50 of 50     50 of 50
``u_part_sw``  50 of 50     50 of 50
``u_part_se``  50 of 50     50 of 50
=============  ===========  ===========

The enable rate is the share of the window's 3,610 cycles in which a port
was enabled.

================================  ===============  ===============
SRAM                              port A           port B
================================  ===============  ===============
``u_part_nw.u_lane0.u_table``     2,973 (82.4%)    single port
``u_part_nw.u_lane1.u_table``     2,973 (82.4%)    single port
``u_part_nw.u_inq``               432 (12.0%)      720 (19.9%)
``u_part_nw.u_outq``              288 (8.0%)       864 (23.9%)
``u_part_ne.u_lane0.u_table``     2,973 (82.4%)    single port
``u_part_ne.u_lane1.u_table``     2,973 (82.4%)    single port
``u_part_ne.u_inq``               432 (12.0%)      720 (19.9%)
``u_part_ne.u_outq``              288 (8.0%)       864 (23.9%)
``u_part_sw.u_lane0.u_table``     2,973 (82.4%)    single port
``u_part_sw.u_lane1.u_table``     2,973 (82.4%)    single port
``u_part_sw.u_inq``               432 (12.0%)      720 (19.9%)
``u_part_sw.u_outq``              288 (8.0%)       864 (23.9%)
``u_part_se.u_lane0.u_table``     2,973 (82.4%)    single port
``u_part_se.u_lane1.u_table``     2,973 (82.4%)    single port
``u_part_se.u_inq``               432 (12.0%)      720 (19.9%)
``u_part_se.u_outq``              288 (8.0%)       864 (23.9%)
``u_acc.u_table_ping``            1,800 (49.9%)    single port
``u_acc.u_table_pong``            1,801 (49.9%)    single port
================================  ===============  ===============

The same report on ``sustained`` (window of 3,541 cycles, 48 iterations a
lane) fails as it should. Its lanes changed state in 4 to 17 of their 48
iterations (8% to 35%), and the accumulator's tables were enabled in 18 and
16 cycles (0.5%). The partitions' SRAMs run at nearly the same rates in both
runs (lane tables 82.6% in ``sustained``), because the event schedule sets
them. The virus adds its power through the lanes' state changes and the
accumulator.

Standard-cell power
~~~~~~~~~~~~~~~~~~~

The power script gives 113.87 mW of standard-cell power for the virus against
85.01 mW for ``sustained``, a ratio of 1.339. These figures come from ``make
power POWER_STAGE=6_final`` on the final netlists of both levels with their
SPEF at the typical corner, as recorded at commit 3468e3d. No run record holds
that run, and we did not repeat it here.

Coverage of the review
----------------------

Each row of Killinite-CLU design review names the run, sign-off check or
script that covers it.
