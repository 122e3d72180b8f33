# Killinite-CLU

Killinite-CLU builds energy clusters for one eight-module region of a calorimeter trigger. An event of
384 cell energies arrives on a 64-bit AXI4-Stream, four partitions run a cellular automaton that labels
every cell with its cluster seed, and the top sums energy and position per cluster and sends the
clusters, largest first, on a second stream. It is built on IHP SG13G2 at 150 MHz as one partition
(`clu_part`), hardened once and placed four times, and a top level (`clu_top`).

![The routed top: four partitions, two per side of the spine, the east pair mirrored](doc/images/clu_top.png)

The picture is written by `scripts/layout_picture` from the top's final DEF, layout of commit 393c80c.

The Killinite-CLU specification, the interface, the floorplan, clocking and power plan, the design
review and the integration notes are in `doc/`. The installed `signoff` command is the project's
sign-off and a required tool. The synthesis, layout, simulation and equivalence tools, their versions
and the step each runs are listed in the Tools notes in `tools/`.

## Status

This is **release 1.1**. Figures in this README come from the closing run at commit 393c80c (run
records Partition sign-off 9 and Top sign-off 9): `make signoff THREADS=8 SIGNOFF_RECORD=--record`
on a clean clone, which built both levels from the committed files to GDS and views, ran the
partition's whole sign-off, the top's, the extraction gap of each level and every project check,
and passed every step in that one invocation, in 45 minutes. Rows that name another run say so.

- The partition is **signed off**: SIGNOFF PASS, 29 checks (Partition sign-off 9).
- The top is **signed off**: SIGNOFF PASS, 30 checks (Top sign-off 9).
- **Release 1.1**: `make release` on the same clone and layouts gave SIGNOFF PASS with the release
  bars at both levels, the record check included (run record Release 7).
- Every project check passes on the final netlists: four-state, scan shift through every chain, the
  BIST with stuck bits, flat timing in the func, shift and mbist modes at slow and fast, the clock
  report, power of the three workloads, the virus report and the IR maps. The extraction gap of
  each level is within its ECO's margin, and the floorplan check passes 83 of 83 items.
- CI (`make ci`) passed on a clean clone with an empty HOME at 2dffc45: 19 of 19 steps in 15 minutes,
  with two steps side by side on three threads while the release ran on eight more cores (Release 7).
  The commits after 393c80c change only run records, notes, the README, the layout pictures, the drop
  maps and the recorded figures; the last one adds the release record and this line.

Closed in this release:

- Scan chains start and end beside their pins at both levels, whatever the placement: each chain
  takes the flop nearest its `scan_in` pin and the flop nearest its `scan_out` pin first. The
  floorplan check holds every chain's first and last flop within 100 um of its pin (36 um at most
  in the partition, 54 um at the top; 2,363 and 2,594 um in release 1.0) and is seen to fail on a
  bad input. No lockup latch borrows: the top's setup figure, +0.035 ns, runs from `u_part_ne`'s
  `scan_out` to the lockup latch after it, which it reaches before the latch opens (Scan chains 1).
- No `clk_reg` register ends a scan chain: the `clk_reg` flops lie inside chains between lockup
  latches, and no flop that may be a synchroniser's first stage stands ahead of a latch. The
  `[[crossing]]` entry that named the chain's last register is gone, and crossings passes on the
  closing layout and on a second placement draw (Crossing entry 1, Scan chains 1).
- The top's clock distribution is designed: a trunk laid out by script from the root to a tap
  beside each partition's clock pin and a tap in each of the spine's four regions round the
  accumulator tables, the tables' clock pins one stage early, and the four copies aligned in the ECO
  with the top's latest registers on extracted wires. Flat skew with SRAM clock pins is 0.597 ns at
  slow on the closing layout (0.645 in release 1.0), and 0.589 to 0.596 ns on three trial draws
  against 0.699 to 0.960 with the builder's tree alone (Clock tree 1). The floorplan notes say how
  early each SRAM clock pin is meant to be, and why.
- The partition's global route ends with no track over its adjusted capacity after its repairs on
  the default draw and three others (one track after the first pass on two of them): SRAM pin edges
  on the router's gcell grid, straps centred between tracks, placement aimed at 90% of the routing
  capacity, and reserves of 20% on Metal2 and 5% on Metal3 (Partition route 5).
- One drop figure: the flow's own drop script is removed, and every record uses `make ir-maps` or
  sign-off's IR check (Drop figure 1).
- The project's own test inputs moved from `tests/fixtures` to `tests/cases` (Test inputs 1).
- Flat timing found a path inside a copy 0.08 ns worse than the partition's own sign-off (mbist,
  slow); the partition's ECO now keeps 0.1 ns of setup beyond its extraction margin for it, and the
  partition signs off at +0.164 ns (Flat timing 2).

Open:

- The top's global route figure still moves between placements: the closing layout ends 7 tracks
  over its adjusted capacity after the repairs (3 after the first pass), and two other draws of the
  closing settings 117 and 204; release 1.0's layout ended at 0. Every overflow stands at the
  accumulator tables' north corners, where the links between the spine's columns turn round the
  tables, and no signal layer passes over them under the specification's Metal4 limit. Three
  attempts (tables further south, placement aimed at 90%, two cuts in the east column) and the clock
  trunk moved single draws but not the spread. Detailed routing is clean on every draw (Top route
  8).
- Drop rose at the top's own spots, from 3.43 to 3.56 mV on VDD and 3.25 to 3.89 mV on VSS, at a
  large leaf buffer in the west column beside the channel and at the trunk's north tap, and from
  the taps to a copy's cells from 3.85 to 4.14 mV (21.6% of the budget at 1.25 times virus power);
  sign-off reads the top at 0.290% and the partition at 0.120%. Every spot is within its share.
- The top's setup slack at sign-off is +0.035 ns, from a partition's `scan_out` to the lockup latch
  after it in the func and mbist modes: the copies' clocks now come 0.07 ns after the top's latest
  registers (Clock tree 1), and the ECO ended its four rounds at +0.034 ns, short of its 0.05 ns
  target. The extraction gap was within its margin, and no latch borrows.
- Flat timing reads a path inside a copy up to 0.08 ns worse than the partition's own sign-off,
  at two gates, and why was not found (Flat timing 2).
- The accumulator's table data input is computed after a register, through the cache's sum, not
  registered at the SRAM's pins as the plan has it. The path passes with margin, and the RTL is
  frozen.

RTL freeze: the RTL is frozen at commit 0c5fd7a. At that commit the partition synthesizes to
47,666 cells, 0.72 mm2 of standard cells (1.02 mm2 with its four SRAMs), and the top's own logic to
29,087 cells, 0.49 mm2 (0.59 mm2 with its two SRAMs). At 63% partition utilisation and 40 um channels
the partition is 1,500 x 1,270 um and the die 3,560 x 2,627 um (3,625 x 2,582 um since Top route 6, with a
10 um channel, narrower north and south margins and a wider spine). A later RTL change needs a reason from
a report, a review or a failing test, written in its commit. Two changes came after the freeze: six
of the top's clock gates also run during reset (commit 54dc412, for gate simulation that failed from
a random start), and the distributor starts an event only after two cycles in which every partition
has room and no configuration request is open (commit efac30f, for partitions that lost step when a
table word was written during events). The top now synthesizes to 29,331 cells.

## Targets and results

| figure | target | measured | run |
| --- | --- | --- | --- |
| clock `clk_core`, setup at slow | 150 MHz, no negative slack | partition +0.164 ns, top +0.035 ns (a partition's `scan_out` to its lockup latch, no time borrowed) | part_signoff_9, top_signoff_9 |
| hold at fast, every mode | no negative slack | partition +0.057 ns, top +0.100 ns | part_signoff_9, top_signoff_9 |
| flat timing across both levels | no negative slack, every mode | setup +0.045 ns (mbist, slow), hold +0.043 ns (mbist, fast) | closing run, `make flat-timing` |
| event interval, virus run | 640 cycles at most | 604.2 cycles | part_signoff_9, `+test=virus` |
| cells per partition | 29,000 planned, 87,000 at most | 47,662 at synthesis | part_signoff_9 |
| cells at the top | 20,000 planned, 60,000 at most | 29,331 at synthesis | top_signoff_9 |
| LANES | 2 planned, 1 to 3 accepted | 2 | specification, Sizing |
| die area, partition | 1,905,000 um2 at most | 1,904,510 um2 (1,499.52 x 1,270.08 um) | part_signoff_9 |
| die area, top | 9,360,000 um2 at most | 9,359,943 um2 (3,625.44 x 2,581.74 um) | top_signoff_9 |
| insertion delay | 6.0 ns at most | 4.109 ns flat at slow, 1.742 ns at fast | closing run, `make clock-report` |
| clock skew | 0.7 ns at most | 0.597 ns at slow with SRAM clock pins (0.298 fast); 0.328 ns over registers (0.191 fast) | closing run, `make clock-report` |
| idle standard-cell power | 15% of sustained at most | 9.2% (7.49 of 81.14 mW) | closing run, `make power` on the final netlists with wires, typical |
| virus standard-cell power | 1.3 times sustained at least | 1.339 times (108.68 mW) | the same |
| virus activity | every lane changes state each iteration, every SRAM cycles | 8 of 8 lanes in 51 of 51 iterations, 18 SRAMs enabled on every port | closing run, `make virus-report` |
| static IR drop, partition | 0.48% at virus power | 0.120% (1.45 mV) | part_signoff_9 |
| static IR drop, top | 1.12% at virus power | 0.290% (3.48 mV) | top_signoff_9 |
| drop from the taps to a copy's cells | 2% at 1.25 times virus power | 4.14 mV at most (21.6% of the budget, u_part_ne VDD) | closing run, `make ir-maps` |
| mutants | 26 of 30, 14 of 20 in control | partition 93% and 85% in control, top 93% and 90% | part_signoff_9, top_signoff_9 |
| coverage | 90% lines and branches | partition 99.66% and 99.60%, top 99.79% and 99.54% | part_signoff_9, top_signoff_9 |
| scan shift through every chain | all chains shift | 8 chains of 4,123 or 4,124 flops, no bit wrong | closing run, `make scan-shift` |
| BIST on the final netlists | passes clean, fails on a stuck bit | clean pass, 3 of 3 stuck bits caught | closing run, `make bist-netlist` |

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
| `make check-cases` | shows each project check failing on a bad input |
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
