# Killinite-CLU

Killinite-CLU builds energy clusters for one eight-module region of a calorimeter trigger. An event of
384 cell energies arrives on a 64-bit AXI4-Stream, four partitions run a cellular automaton that labels
every cell with its cluster seed, and the top sums energy and position per cluster and sends the
clusters, largest first, on a second stream. It is built on IHP SG13G2 at 150 MHz as one partition
(`clu_part`), hardened once and placed four times, and a top level (`clu_top`).

![The routed top: four partitions, two per side of the spine, the east pair mirrored](doc/images/clu_top.png)

The picture is written by `scripts/layout_picture` from the top's final DEF, layout of commit d76ef4a.

The Killinite-CLU specification, the interface, the floorplan, clocking and power plan, the design
review and the integration notes are in `doc/`. The installed `signoff` command is the project's
sign-off and a required tool. The synthesis, layout, simulation and equivalence tools, their versions
and the step each runs are listed in the Tools notes in `tools/`.

## Status

This is **release 1.3**. Figures in this README come from the closing run at commit d76ef4a (run
records Partition sign-off 11 and Top sign-off 11): `make signoff THREADS=8 SIGNOFF_RECORD=--record`
on a clean clone, which built both levels from the committed files to GDS and views, ran the
partition's whole sign-off, the top's, the extraction gap of each level and every project check,
and passed every step in that one invocation, in 77 minutes. Rows that name another run say so.

- The partition is **signed off**: SIGNOFF PASS, 29 checks, the lock check among them (Partition
  sign-off 11).
- The top is **signed off**: SIGNOFF PASS, 30 checks (Top sign-off 11).
- **Release 1.3**: `make release` on the same clone and layouts gave SIGNOFF PASS with the release
  bars at both levels, the lock and the record check included (run record Release 9).
- Every project check passes on the final netlists: four-state, scan shift through every chain, the
  BIST with stuck bits, flat timing in the func, shift and mbist modes at slow and fast, the clock
  report, power of the three workloads, the virus report and the IR maps. The extraction gap of
  each level is within its ECO's margin. The wide-metal space check (TM2.bR), which joined
  `make signoff` after d76ef4a, passes on the same layout, run afterwards in the clone (Top
  sign-off 11). The reset skew check passes on the RTL.
- CI (`make ci`) passed on a clean clone with an empty HOME at b05dc9b: 21 of 21 steps, the
  wide-space check and its case among them, in 28 minutes with two steps of three threads side by
  side while the closing run used eight (Release 9), and again at 2cc02dc, after the run records
  and documents of this release (21 of 21, 15 minutes). The last commit changes only this line.
- The commits after b05dc9b change only documents, run records, the README, the layout pictures,
  the drop maps and the recorded figures.

Closed in release 1.3:

- The top's supply ring no longer breaks the kit's rule TM2.bR (`clu_top:drc:rule/TM2.bR`: 5.0 um
  of space beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um). Its north and
  south sides were two 5.5 um TopMetal2 rails 2.0 um apart along the die's width, which broke it
  at (1818.00, 6.62) and (1818.00, 2567.56); the rails are now 4.8 um wide, with the same margins,
  die and core. Sign-off's drc passed both layouts, because the kit's KLayout deck writes the rule
  so that it reports nothing, so `make wide-space` checks it on the top's final GDS in `make
  signoff` and in CI, and `make wide-space-rejects-wide-rails` shows it failing on a case. On
  release 1.2's layout, built again, it finds the two markers above (Wide space 1).

Closed in release 1.2:

- A backlog of events with few contributions no longer hangs the block or loses an unsettled
  flag. The block holds at most eight events that were taken and not yet sent, and `evt_tready`
  holds the next event's first beat while it holds eight. The accumulator's unsettled-flag FIFO
  has eight entries, which covers every event between its split and its hand-off to the sorter
  (RTL repairs 1).
- `STATUS.busy` no longer reads 0 in the cycle after an event's last beat (RTL repairs 1).
- A core reset can no longer start an SRAM operation. Every SRAM enable, write and read strobe is
  a flop that a reset only clears, loaded from the next state of the units that decide it, so the
  reset's spread over the units cannot write a pending table word or start a queue or cluster
  table access. `make reset-skew` forces one unit's reset early or late around a clock edge, for
  every unit whose flops reach an SRAM pin, and watches every SRAM port (RTL repairs 1).
- Each of the three faults has a test that fails on the RTL of release 1.1 and passes now: the
  accworst, unsettled and spi runs of the bench, and the reset skew check, which is a CI step.
- The layout was built anew from the repaired RTL by the flow. No metal or functional ECO of the
  release 1.1 layout was made, so no ECO script or patch stands for it.
- The integration notes and the floorplan give the size, supply taps, pin positions, copy and table
  positions and scan chain figures of this release's layouts, read from the views and placed layouts
  of Partition sign-off 10 and Top sign-off 10, and the floorplan's die derivation gives the figures
  that its scripts computed for the current cell area.
- The documents were corrected against the RTL: the three-lane address map, lane ownership, split
  and event length (455 cycles from start to start, which misses 427), the fixed schedule latency
  and the ports' latency with its bounds, the accumulator's worst-case interval, the cycles of the
  busy bits and counters, when a write takes effect, the rate of discarded beats, the supported
  clock ratios, table bits 63:62 and export flags toward a missing partition.

Open:

- Sign-off's drc cannot see the kit's other wide-metal space rules (M1.e, M1.f, Mn.e, Mn.f on
  Metal1 to Metal5), which its deck writes as TM2.bR: on a case of two 0.5 um Metal2 lines 0.21 um
  apart, where Mn.e asks 0.24 um, the deck reports nothing. The project's check holds only TM2.bR.
  A scratch copy of the check with those rules found no marker on the partition (Metal1 to
  Metal5) or on the top (Metal2 to Metal5) of the closing run; the top's Metal1 was not probed
  (Wide space 1).
- The top's global route ends 354 tracks over its adjusted capacity after the repairs (225 after
  the first pass) on the closing layout, against 7 in release 1.1. The overflow now stands at the
  die's south edge beside the spine, where the cluster stream, SPI and scan pins meet, not at the
  accumulator tables' north corners. Other placement draws of release 1.1's netlist ended 117 and
  204 over. The partition's global route ends one track over on Metal3. Detailed routing is clean
  at both levels, and DRC and LVS pass (Partition sign-off 11, Top sign-off 11).
- Flat clock skew with SRAM clock pins is 0.675 ns at slow against the limit of 0.7 ns (0.597 ns in
  release 1.1); over registers alone it is 0.429 ns.
- Flat timing can read a path inside a copy up to 0.08 ns worse than the partition's own sign-off,
  at two gates, and why was not found (Flat timing 2).
- The accumulator's table data input is computed after a register, through the cache's sum, not
  registered at the SRAM's pins as the plan has it. It is the top's worst setup path, +0.119 ns.
- The reset skew check skews one unit at a time, over a window that holds one clock edge. That a
  strobe loaded at an edge inside the reset's spread is cleared before the next edge rests on the
  reset reaching every flop within a clock period, which its timed release implies; the spread of
  the reset's assertion over the layout was not measured.
- A table word whose write is under way in the cycle in which a core reset arrives may be left
  undefined, as the specification states.
- The bench's table check refuses export flags toward a missing partition and bits 63:62 set,
  which the specification allows; no run loads such a table.
- The bench's twelve runs took 52.4 s of simulation at the partition's sign-off (51.6 s at the
  top's), over the 40 s aim, with a CI run on the same machine; at release 1.2's closing run, on
  another machine, the same bench and RTL took 37.9 s (Partition sign-off 11).

RTL freeze: the RTL is frozen at commit 0c5fd7a. At that commit the partition synthesizes to
47,666 cells, 0.72 mm2 of standard cells (1.02 mm2 with its four SRAMs), and the top's own logic to
29,087 cells, 0.49 mm2 (0.59 mm2 with its two SRAMs), and the floorplan then computed, at 63% partition
utilisation and 40 um channels, a partition of 1,500 x 1,270 um and a die of 3,560 x 2,627 um. The
layouts of this release are 1,499.52 x 1,266.30 um and 3,636.00 x 2,574.18 um (Targets and results), with
a 10 um channel, narrower north and south margins and a wider spine. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit. Three changes came after the freeze: six
of the top's clock gates also run during reset (commit 54dc412, for gate simulation that failed from
a random start), the distributor starts an event only after two cycles in which every partition
has room and no configuration request is open (commit efac30f, for partitions that lost step when a
table word was written during events), and the repairs of release 1.2 (commit 7561d33, for the
failing tests above). The partition now synthesizes to 47,237 cells and the top to 29,412.

## Targets and results

| figure | target | measured | run |
| --- | --- | --- | --- |
| clock `clk_core`, setup at slow | 150 MHz, no negative slack | partition +0.161 ns, top +0.119 ns (the accumulator's table data input) | part_signoff_11, top_signoff_11 |
| hold at fast, every mode | no negative slack | partition +0.063 ns, top +0.059 ns | part_signoff_11, top_signoff_11 |
| flat timing across both levels | no negative slack, every mode | setup +0.117 ns (func and mbist, slow), hold +0.062 ns (every mode, fast) | closing run, `make flat-timing` |
| event interval, virus run | 640 cycles at most | 604.2 cycles | part_signoff_11, `+test=virus` |
| cells per partition | 29,000 planned, 87,000 at most | 47,237 at synthesis | part_signoff_11 |
| cells at the top | 20,000 planned, 60,000 at most | 29,412 at synthesis | top_signoff_11 |
| LANES | 2 planned, 1 to 3 accepted | 2 | specification, Sizing |
| die area, partition | 1,905,000 um2 at most | 1,898,842 um2 (1,499.52 x 1,266.30 um) | part_signoff_11 |
| die area, top | 9,360,000 um2 at most | 9,359,718 um2 (3,636.00 x 2,574.18 um) | top_signoff_11 |
| insertion delay | 6.0 ns at most | 4.140 ns flat at slow, 1.746 ns at fast | closing run, `make clock-report` |
| clock skew | 0.7 ns at most | 0.675 ns at slow with SRAM clock pins (0.342 fast); 0.429 ns over registers (0.245 fast) | closing run, `make clock-report` |
| idle standard-cell power | 15% of sustained at most | 8.5% (6.79 of 79.62 mW) | closing run, `make power` on the final netlists with wires, typical |
| virus standard-cell power | 1.3 times sustained at least | 1.350 times (107.50 mW) | the same |
| virus activity | every lane changes state each iteration, every SRAM cycles | 8 of 8 lanes in 51 of 51 iterations, 18 SRAMs enabled on every port | closing run, `make virus-report` |
| static IR drop, partition | 0.48% at virus power | 0.119% (1.43 mV) | part_signoff_11 |
| static IR drop, top | 1.12% at virus power | 0.308% (3.69 mV) | top_signoff_11 |
| drop from the taps to a copy's cells | 2% at 1.25 times virus power | 3.66 mV at most (19.1% of the budget, u_part_ne VDD) | closing run, `make ir-maps` |
| mutants | 26 of 30, 14 of 20 in control | partition 93% and 80% in control, top 90% and 90% | part_signoff_11, top_signoff_11 |
| coverage | 90% lines and branches | partition 99.69% and 99.64%, top 99.80% and 99.42% | part_signoff_11, top_signoff_11 |
| scan shift through every chain | all chains shift | 8 chains of 4,132 or 4,133 flops, no bit wrong | closing run, `make scan-shift` |
| BIST on the final netlists | passes clean, fails on a stuck bit | clean pass, 3 of 3 stuck bits caught | closing run, `make bist-netlist` |
| TopMetal2 space beside wide lines (TM2.bR) | the kit's rule: 5.0 um beside a line over 5.0 um wide, over a run of more than 50 um | no marker (the ring's rails 4.8 um wide, 2.0 um apart; straps 5.0 um apart) | top_signoff_11, `make wide-space` |

The die is larger than the plan's estimate because each lane selects six neighbor states a cycle from
128 candidates, and the partition's flops (arrays, snapshot, halo caches and pipelines) alone take
0.34 mm2; the boundary-row rule of the specification (Neighbor table) halved it.

## Building

Every result is rebuilt from the committed files into `build/`. A stage is redone when the content of
its inputs changes.

| command | result |
| --- | --- |
| `make` | both levels built to GDS and hand-off views |
| `make signoff` | everything from the committed files: both levels to GDS and views, the partition's whole sign-off, then the top's, the extraction gap of each level and every project check, ending with one verdict line a step (`SIGNOFF_RECORD=--record` records the figures) |
| `make release` | the release bars on each level, after a recorded `make signoff` |
| `make synth` | netlists of both levels in `build/<level>/synth/` |
| `make place` | placed layouts of the levels that have a flow |
| `make gds-<level>` | a level through its ECO, final report and GDS |
| `make views`, `make views-<level>` | hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF, the SDC and its resolved copy for each mode (func, shift, mbist) |
| `make early` | sign-off's constraint checks on the placed layouts, or on the netlists before placement |
| `make equivalence-<level>` | proof that the last netlist of the level's flow equals its RTL |
| `make equivalence-rejects-inverted-port` | shows the proof failing on a partition netlist with one inverted output |
| `make layout-check-<level>` | the flow's logs and reports held to constraints, placement, grid, routing and slack |
| `make extraction-gap-<level>` | the worst endpoints timed with the ECO's extraction and with sign-off's, after the level's sign-off |
| `make checks` | the project's own checks: four-state, scan shift, clock latency, flat timing in every mode, power, BIST and the virus report |
| `make ir-maps` | static drop maps of the top and each partition copy at its own virus activity, into `doc/images/ir` |
| `make wide-space` | the kit's rule TM2.bR on the top's final GDS, which sign-off's drc cannot see |
| `make check-cases` | shows each project check failing on a bad input |
| `make reset-skew` | the bench's reset_skew run with one unit's reset forced early or late around each core reset, watching every SRAM port |
| `make signoff-part`, `make signoff-top` | the whole sign-off of one level, into `build/signoff/<level>` |
| `make ci` | the continuous-integration run, which ends with `N passed, M failed` |

`THREADS` sets the number of threads for every tool (4 by default), and `CI_JOBS` the number of CI
steps that run side by side (3 by default).

## Folders

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module a file |
| `tb/` | the testbench and the reference model |
| `flow/constraints/` | the SDC of each level, with the mode taken from `SIGNOFF_MODE` |
| `flow/part/`, `flow/top/` | floorplan, pins, power grid and flow settings of each level |
| `signoff/` | the sign-off configuration of each level and the list of open items |
| `tools/` | the synthesis script and everything else that depends on our own tools, with notes that list the tool for each step |
| `doc/` | specification, interface, floorplan and integration notes |
| `runs/` | the record of runs |
