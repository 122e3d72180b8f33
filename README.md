# Killinite-CLU

Killinite-CLU builds energy clusters for one eight-module region of a calorimeter trigger. An event of
384 cell energies arrives on a 64-bit AXI4-Stream, four partitions run a cellular automaton that labels
every cell with its cluster seed, and the top sums energy and position per cluster and sends the
clusters, largest first, on a second stream. It is built on IHP SG13G2 at 150 MHz as one partition
(`clu_part`), hardened once and placed four times, and a top level (`clu_top`).

![The routed top: four partitions, two per side of the spine, the east pair mirrored](doc/images/clu_top.png)

The picture is written by `scripts/layout_picture` from the top's final DEF, layout of commit d235679.

The Killinite-CLU specification, the interface, the floorplan, clocking and power plan, the design
review and the integration notes are in `doc/`. The installed `signoff` command is the project's
sign-off and a required tool. The synthesis, layout, simulation and equivalence tools, their versions
and the step each runs are listed in the Tools notes in `tools/`.

## Status

Figures in this README come from the closing run at commit d235679 (run records Partition sign-off
5 and Top sign-off 5): `make signoff THREADS=8 SIGNOFF_RECORD=--record` on a clean clone, which built
both levels from the committed files to GDS and views, ran the partition's whole sign-off, the top's,
the extraction gap of each level and every project check, and passed every step in that one
invocation. Rows that name another run say so.

- The partition is **signed off**: SIGNOFF PASS, 29 checks (Partition sign-off 5).
- The top is **signed off**: SIGNOFF PASS, 30 checks (Top sign-off 5).
- **Release 1.0**: `make release` on the same clone and layouts gave SIGNOFF PASS with the release
  bars at both levels, the record check included (run record Release 3).
- Every project check passes on the final netlists: four-state, scan shift through every chain, the
  BIST with stuck bits, flat timing in the func, shift and mbist modes at slow and fast, the clock
  report, power of the three workloads, the virus report and the IR maps. The extraction gap of
  each level is within its ECO's margin.
- CI (`make ci`) passed on clean clones with an empty HOME at d235679 and at daacd32: 19 steps in 21
  and 15 minutes, with two steps side by side on three threads (at d235679 while the closing run used
  eight more cores).

Closed in this round:

- The top's worst IR spots fell by 12% on VDD: the spine's via stacks beside the large clock buffers
  take four cuts a level from Via1 to Via4, added after the tree so that placement stays. The top's
  worst drop went from 4.20 to 3.71 mV on VDD and from 3.95 to 3.80 mV on VSS, and the accumulator
  tables' from 4.13 to 3.62 mV. The worst pins near the five VDD taps read 3.23 to 3.71 mV, against
  3.56 to 4.20 mV before (`make ir-maps`, run records IR hot spots 3 and Top sign-off 5). Sign-off's
  IR check reads the top at 0.319% (3.83 mV) against 0.350% before.
- The drop at a hot spot was split by layer: 2.6 of the 4.2 mV build up in the ring and TopMetal2
  between the taps and the spine, which the supply plan sets, 1.3 mV in the stacks and 0.5 mV in
  the Metal1 rails (IR hot spots 3).
- The ECO now times the shift mode's input paths against the SDC's port budgets and buffers those
  short of hold, which the new wires had left at +0.004 ns in sign-off and -0.001 ns flat. Hold is
  now +0.042 ns in sign-off and +0.037 ns flat.

Open:

- The IR hot spots are not all cleared. The spine centre did not move (3.44 against 3.45 mV on VDD),
  because its worst cell is now the clock root's first buffer, in the west column beside the channel
  where the stacks keep two cuts. Each partition copy's worst path is unchanged (4.98 mV from the
  taps, 26.0% of the budget), of which 2.4 to 2.65 mV is the ring's and TopMetal2's and the rest
  inside the copy, whose stacks were not changed. Every spot is within its share of the budget.
- Global routing of the top ends 323 tracks over its adjusted capacity (296 gcell edges, none over
  the real capacity), against 62 before the stack change, 255 of them in the west column beside the
  channel. The first pass ends at 52, and the repairs after it add the rest. Detailed routing is
  clean. It stands in `signoff/pending`.
- The wider stacks around the clock root sent the `scan_clk` trunk's last leg on a 0.8 mm detour, so
  in shift mode the `clk_core` tree starts 0.6 ns after the `clk_reg` tree. Sign-off's clock figures,
  which take the worst mode, read 5.16 ns of latency and 0.88 ns of skew over the top's registers
  (4.58 and 0.29 ns before). Sign-off sets no limit on them and shift-mode timing passes. The 0.7 ns
  limit of the specification is on `clk_core`, measured below. A trial that kept the root's stacks at
  two cuts ended with -0.504 ns of setup after its ECO and was not adopted.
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
| clock `clk_core`, setup at slow | 150 MHz, no negative slack | partition +0.075 ns, top +0.121 ns | part_signoff_5, top_signoff_5 |
| hold at fast, every mode | no negative slack | partition +0.069 ns, top +0.042 ns (shift) | part_signoff_5, top_signoff_5 |
| flat timing across both levels | no negative slack, every mode | setup +0.072 ns (func and mbist, slow), hold +0.037 ns (shift, fast) | closing run, `make flat-timing` |
| event interval, virus run | 640 cycles at most | 604.2 cycles | part_signoff_5, `+test=virus` |
| cells per partition | 29,000 planned, 87,000 at most | 47,662 at synthesis | part_signoff_5 |
| cells at the top | 20,000 planned, 60,000 at most | 29,331 at synthesis | top_signoff_5 |
| LANES | 2 planned, 1 to 3 accepted | 2 | specification, Sizing |
| die area, partition | 1,905,000 um2 at most | 1,904,510 um2 (1,499.52 x 1,270.08 um) | part_signoff_5 |
| die area, top | 9,360,000 um2 at most | 9,359,914 um2 (3,604.32 x 2,596.86 um) | top_signoff_5 |
| insertion delay | 6.0 ns at most | 4.170 ns flat at slow, 1.795 ns at fast | closing run, `make clock-report` |
| clock skew | 0.7 ns at most | 0.656 ns at slow with SRAM clock pins (0.347 fast); 0.416 ns over registers (0.231 fast) | closing run, `make clock-report` |
| idle standard-cell power | 15% of sustained at most | 11.3% (9.58 of 85.14 mW) | closing run, `make power` on the final netlists with wires, typical |
| virus standard-cell power | 1.3 times sustained at least | 1.324 times (112.75 mW) | the same |
| virus activity | every lane changes state each iteration, every SRAM cycles | 8 of 8 lanes in 51 of 51 iterations, 18 SRAMs enabled on every port | closing run, `make virus-report` |
| static IR drop, partition | 0.48% at virus power | 0.163% (1.95 mV) | part_signoff_5 |
| static IR drop, top | 1.12% at virus power | 0.319% (3.83 mV) | top_signoff_5 |
| drop from the taps to a copy's cells | 2% at 1.25 times virus power | 4.98 mV at most (26.0% of the budget, u_part_se VDD) | closing run, `make ir-maps` |
| mutants | 26 of 30, 14 of 20 in control | partition 93% and 80% in control, top 93% and 90% | part_signoff_5, top_signoff_5 |
| coverage | 90% lines and branches | partition 99.66% and 99.60%, top 99.79% and 99.55% | part_signoff_5, top_signoff_5 |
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
