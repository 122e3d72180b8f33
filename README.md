# Killinite-CLU

Killinite-CLU builds energy clusters for one eight-module region of a calorimeter trigger. An event of
384 cell energies arrives on a 64-bit AXI4-Stream, four partitions run a cellular automaton that labels
every cell with its cluster seed, and the top sums energy and position per cluster and sends the
clusters, largest first, on a second stream. It is built on IHP SG13G2 at 150 MHz as one partition
(`clu_part`), hardened once and placed four times, and a top level (`clu_top`).

![The routed top: four partitions, two per side of the spine, the east pair mirrored](doc/images/clu_top.png)

The picture is written by `scripts/layout_picture` from the top's final DEF, layout of commit 19de162.

The Killinite-CLU specification, the interface, the floorplan, clocking and power plan, the design
review and the integration notes are in `doc/`. The installed `signoff` command is the project's
sign-off and a required tool. The synthesis, layout, simulation and equivalence tools, their versions
and the step each runs are listed in the Tools notes in `tools/`.

## Status

Figures in this README come from the closing run at commit 19de162 (run records Partition sign-off
6 and Top sign-off 6): `make signoff THREADS=8 SIGNOFF_RECORD=--record` on a clean clone, which built
both levels from the committed files to GDS and views, ran the partition's whole sign-off, the top's,
the extraction gap of each level and every project check, and passed every step in that one
invocation. Rows that name another run say so.

- The partition is **signed off**: SIGNOFF PASS, 29 checks (Partition sign-off 6).
- The top is **signed off**: SIGNOFF PASS, 30 checks (Top sign-off 6).
- **Release 1.0**: `make release` on the same clone and layouts gave SIGNOFF PASS with the release
  bars at both levels, the record check included (run record Release 4).
- Every project check passes on the final netlists: four-state, scan shift through every chain, the
  BIST with stuck bits, flat timing in the func, shift and mbist modes at slow and fast, the clock
  report, power of the three workloads, the virus report and the IR maps. The extraction gap of
  each level is within its ECO's margin.
- CI (`make ci`) passed on a clean clone with an empty HOME at 19de162: 19 steps in 13 minutes, with
  two steps side by side on three threads while the closing run used eight more cores.

Closed in this round:

- Every hot spot of the top fell by 0.39 to 0.50 mV, and each copy's path from the taps by 0.39 mV:
  the ten supply taps are 80 um long, the width of the kit's supply pad, where they were 20 um. In
  the drop maps (`make ir-maps`) the top's worst is 3.31 mV on VDD and 3.40 mV on VSS (3.71 and
  3.80 before), the spine centre beside the clock root and the halo switch 2.95 mV (3.44), the
  accumulator tables 3.17 mV (3.62), the worst pins near the taps 2.88 to 3.31 mV (3.23 to 3.71),
  and the worst copy, `u_part_se`, 4.59 mV from the taps, 23.9% of the budget (4.98 mV, 26.0%).
  Sign-off's IR check reads the top at 0.268% (3.21 mV) against 0.319% (run records IR hot spots 4
  and Top sign-off 6).
- The top's ECO repairs and routes again while the rerouted wires miss, up to three more rounds. On
  this layout its routing round had left -0.263 ns of setup and a net over its capacitance limit;
  the third round ended at +0.065 ns. Sign-off reads setup +0.079 ns and hold +0.097 ns.
- The `scan_clk` trunk no longer detours: sign-off's shift-mode figures read 4.57 ns of latency, 0.33
  ns of skew over the top's registers and 0.26 ns of port skew (5.16, 0.88 and 0.71 ns before).

Open:

- Each partition copy's own drop is unchanged (2.21 to 2.33 mV inside the copy). Four or three cuts a
  level in the partition's stacks overflowed its global route (5 and 8 tracks, against 0), and so did
  four cuts kept out of the middle of the band between its macro rows (1 to 2 tracks), so the
  partition keeps two (IR hot spots 4). Every spot is within its share of the budget.
- Global routing of the top ends 73 tracks over its adjusted capacity (52 gcell edges, none over the
  real capacity; 323 on the last round's layout), most of them on Metal3, the only horizontal signal layer, in a strip 20 um wide
  above the north-west corner of the accumulator tables. The tables block every signal layer
  (Metal1 to Metal4) over 784 um of the spine, so the links between the spine's two columns pass
  round their ends. The first pass ends at 54. Detailed routing is clean. It stands in
  `signoff/pending`. A trial with Metal5 as a signal layer had no overflow, but the layer plan keeps
  signals on Metal1 to Metal4 (Killinite-CLU floorplan, clocking and power, section Routing layers).
- The scan chain that closes with the `clk_reg` flops ends on whichever of them stitching places
  last, and that flop drives a `scan_out` port. The top's `[[crossing]]` entry names the flop of the
  current layout (`u_spi.frame_write`), so a layout that ends the chain elsewhere fails crossings
  until the entry follows it (Top sign-off 3).
- The bench's runs took 51 s together on a loaded machine (Partition sign-off 3), over the 40 s that
  the bench aims at.
- The accumulator's table data input is computed after a register, through the cache's sum, not
  registered at the SRAM's pins as the plan has it. The path passes with margin, and the RTL is
  frozen.

RTL freeze: the RTL is frozen at commit 0c5fd7a. At that commit the partition synthesizes to
47,666 cells, 0.72 mm2 of standard cells (1.02 mm2 with its four SRAMs), and the top's own logic to
29,087 cells, 0.49 mm2 (0.59 mm2 with its two SRAMs). At 63% partition utilisation and 40 um channels
the partition is 1,500 x 1,270 um and the die 3,560 x 2,627 um (3,604 x 2,597 um since Top route 5, with a
10 um channel and a wider spine). A later RTL change needs a reason from
a report, a review or a failing test, written in its commit. Two changes came after the freeze: six
of the top's clock gates also run during reset (commit 54dc412, for gate simulation that failed from
a random start), and the distributor starts an event only after two cycles in which every partition
has room and no configuration request is open (commit efac30f, for partitions that lost step when a
table word was written during events). The top now synthesizes to 29,331 cells.

## Targets and results

| figure | target | measured | run |
| --- | --- | --- | --- |
| clock `clk_core`, setup at slow | 150 MHz, no negative slack | partition +0.075 ns, top +0.079 ns | part_signoff_6, top_signoff_6 |
| hold at fast, every mode | no negative slack | partition +0.069 ns, top +0.097 ns (shift) | part_signoff_6, top_signoff_6 |
| flat timing across both levels | no negative slack, every mode | setup +0.024 ns (func and mbist, slow), hold +0.066 ns (shift, fast) | closing run, `make flat-timing` |
| event interval, virus run | 640 cycles at most | 604.2 cycles | part_signoff_6, `+test=virus` |
| cells per partition | 29,000 planned, 87,000 at most | 47,662 at synthesis | part_signoff_6 |
| cells at the top | 20,000 planned, 60,000 at most | 29,331 at synthesis | top_signoff_6 |
| LANES | 2 planned, 1 to 3 accepted | 2 | specification, Sizing |
| die area, partition | 1,905,000 um2 at most | 1,904,510 um2 (1,499.52 x 1,270.08 um) | part_signoff_6 |
| die area, top | 9,360,000 um2 at most | 9,359,914 um2 (3,604.32 x 2,596.86 um) | top_signoff_6 |
| insertion delay | 6.0 ns at most | 4.089 ns flat at slow, 1.727 ns at fast | closing run, `make clock-report` |
| clock skew | 0.7 ns at most | 0.603 ns at slow with SRAM clock pins (0.267 fast); 0.363 ns over registers (0.161 fast) | closing run, `make clock-report` |
| idle standard-cell power | 15% of sustained at most | 11.2% (9.54 of 85.08 mW) | closing run, `make power` on the final netlists with wires, typical |
| virus standard-cell power | 1.3 times sustained at least | 1.324 times (112.63 mW) | the same |
| virus activity | every lane changes state each iteration, every SRAM cycles | 8 of 8 lanes in 51 of 51 iterations, 18 SRAMs enabled on every port | closing run, `make virus-report` |
| static IR drop, partition | 0.48% at virus power | 0.163% (1.95 mV) | part_signoff_6 |
| static IR drop, top | 1.12% at virus power | 0.268% (3.21 mV) | top_signoff_6 |
| drop from the taps to a copy's cells | 2% at 1.25 times virus power | 4.59 mV at most (23.9% of the budget, u_part_se VDD) | closing run, `make ir-maps` |
| mutants | 26 of 30, 14 of 20 in control | partition 93% and 80% in control, top 93% and 90% | part_signoff_6, top_signoff_6 |
| coverage | 90% lines and branches | partition 99.66% and 99.60%, top 99.79% and 99.54% | part_signoff_6, top_signoff_6 |
| scan shift through every chain | all chains shift | 8 chains of 4,124 flops (one of 4,118), no bit wrong | closing run, `make scan-shift` |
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
