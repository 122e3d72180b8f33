# Killinite-CLU

Killinite-CLU builds energy clusters for one eight-module region of a calorimeter trigger. An event of
384 cell energies arrives on a 64-bit AXI4-Stream, four partitions run a cellular automaton that labels
every cell with its cluster seed, and the top sums energy and position per cluster and sends the
clusters, largest first, on a second stream. It is built on IHP SG13G2 at 150 MHz as one partition
(`clu_part`), hardened once and placed four times, and a top level (`clu_top`).

![The routed top: four partitions, two per side of the spine, the east pair mirrored](doc/images/clu_top.png)

The picture is written by `scripts/layout_picture` from the top's final DEF, layout of commit a915888.

The Killinite-CLU specification, the interface, the floorplan, clocking and power plan, the design
review and the integration notes are in `doc/`. The installed `signoff` command is the project's
sign-off and a required tool. The synthesis, layout, simulation and equivalence tools, their versions
and the step each runs are listed in the Tools notes in `tools/`.

## Status

Figures in this README come from the closing run at commit a915888 (run records Partition sign-off
7 and Top sign-off 7): `make signoff THREADS=8 SIGNOFF_RECORD=--record` on a clean clone, which built
both levels from the committed files to GDS and views, ran the partition's whole sign-off, the top's,
the extraction gap of each level and every project check, and passed every step in that one
invocation. Rows that name another run say so.

- The partition is **signed off**: SIGNOFF PASS, 29 checks (Partition sign-off 7).
- The top is **signed off**: SIGNOFF PASS, 30 checks (Top sign-off 7).
- **Release 1.0**: `make release` on the same clone and layouts gave SIGNOFF PASS with the release
  bars at both levels, the record check included (run record Release 5).
- Every project check passes on the final netlists: four-state, scan shift through every chain, the
  BIST with stuck bits, flat timing in the func, shift and mbist modes at slow and fast, the clock
  report, power of the three workloads, the virus report and the IR maps. The extraction gap of
  each level is within its ECO's margin.
- CI (`make ci`) passed on a clean clone with an empty HOME at a915888: 19 steps in 13 minutes, with
  two steps side by side on three threads while the closing run used eight more cores. It passed
  again at c99c78b (19 steps, 13 minutes); the commits after a915888 change only notes, run records,
  recorded figures, pictures and `signoff/pending`.

Closed in this round:

- The worst drop on the die, from the taps to a partition copy's cells, fell from 4.59 to 3.68 mV
  (23.9% to 19.2% of the budget): the partition has a VDD strap 5 um inside its core's east edge,
  where the VDD rails ran on about 70 um past their last strap beside the ingress. Inside each copy
  the worst drop fell from 2.21-2.33 to 1.39-1.53 mV, and sign-off's IR check reads the partition at
  0.131% (1.57 mV) against 0.163% (run records IR hot spots 5 and Partition sign-off 7).
- Global routing of the top ends 20 tracks over its adjusted capacity, against 73: the ring's north
  and south sides, which only close it, are 5.5 um of TopMetal2 instead of 9, the margins four rows,
  and the spine 565.92 um instead of 544.80, as wide as the die goal of 9,360,000 um2 allows; the
  spine's two strap pairs 20 um apart at each keep-out edge are merged into one (Top route 6).
- The tree builder keeps the clock muxes single. On one layout it copied the `clk_reg` mux four
  times, past the delay cells that match the `clk_reg` tree to the `clk_core` tree in shift mode,
  and sign-off's clocks check failed on `clk_reg` port skew (2.48 ns against 1.2); it passes now
  (Top sign-off 7).
- The bench's twelve runs take 21.8 s of simulation together (sign-off's `rtl_simulation_s`,
  Partition sign-off 7), within the 40 s that the bench aims at; earlier records had set the bench
  check's time, build included, against that aim.
- The integration notes' pin positions are now those of the final layout; they had been left at an
  earlier layout's.

Open:

- The top's own drop rose by 0.14 to 0.48 mV at its spots (worst 3.67 mV on VDD against 3.31, sign-off
  0.279% against 0.268%), because the merged strap pairs leave the longest span between pairs beside
  the tables' north-west corner. The pins near taps W1 and W3 fell by 0.06 to 0.07 mV. Every spot is
  within its share of the budget (IR hot spots 5).
- Global routing ends over its adjusted capacity at both levels: the top 20 tracks (18 gcell edges,
  first pass 22), round the accumulator tables' corners, where the tables block every signal layer
  (Metal1 to Metal4) over 784 um of the spine, so the links between the spine's two columns pass
  round their ends; the partition 2 tracks (2 edges, 0 before its new strap), on a VSS strap's
  column. None is over the real capacity, and detailed routing is clean. Both stand in
  `signoff/pending`. A trial with Metal5 as a signal layer had no overflow at the top, but the layer
  plan keeps signals on Metal1 to Metal4 (Killinite-CLU floorplan, clocking and power, section Routing
  layers). The top's figure swings by hundreds of tracks between layouts that differ by a micron (7,
  20, 56 and 1,078 over four layouts with the wider spine, Top route 6).
- The flat clock skew with SRAM clock pins depends on where the tree builder puts the top's leaf
  buffers, since it does not see that the tables block the wires between the spine's columns: it is
  0.622 ns on this layout, and one layout with a branch that crossed the tables twice read 0.805 ns
  against the 0.7 ns limit (Top route 6).
- The top's setup margin is +0.041 ns in sign-off (+0.079 ns before); the ECO ended under its 0.05 ns
  target after four rounds.
- The scan chain that closes with the `clk_reg` flops ends on whichever of them stitching places
  last, and that flop drives a `scan_out` port. The top's `[[crossing]]` entry names the flop of the
  current layout (`u_spi.frame_shift`), so a layout that ends the chain elsewhere fails crossings
  until the entry follows it (Top sign-off 3, Top route 6). Sign-off asks each name listed there to
  match, so the entry cannot name every register that could end the chain.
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
| clock `clk_core`, setup at slow | 150 MHz, no negative slack | partition +0.171 ns, top +0.041 ns | part_signoff_7, top_signoff_7 |
| hold at fast, every mode | no negative slack | partition +0.060 ns, top +0.098 ns (shift) | part_signoff_7, top_signoff_7 |
| flat timing across both levels | no negative slack, every mode | setup +0.042 ns (func, slow), hold +0.060 ns (fast, every mode) | closing run, `make flat-timing` |
| event interval, virus run | 640 cycles at most | 604.2 cycles | part_signoff_7, `+test=virus` |
| cells per partition | 29,000 planned, 87,000 at most | 47,662 at synthesis | part_signoff_7 |
| cells at the top | 20,000 planned, 60,000 at most | 29,331 at synthesis | top_signoff_7 |
| LANES | 2 planned, 1 to 3 accepted | 2 | specification, Sizing |
| die area, partition | 1,905,000 um2 at most | 1,904,510 um2 (1,499.52 x 1,270.08 um) | part_signoff_7 |
| die area, top | 9,360,000 um2 at most | 9,359,943 um2 (3,625.44 x 2,581.74 um) | top_signoff_7 |
| insertion delay | 6.0 ns at most | 3.905 ns flat at slow, 1.591 ns at fast | closing run, `make clock-report` |
| clock skew | 0.7 ns at most | 0.622 ns at slow with SRAM clock pins (0.245 fast); 0.311 ns over registers (0.151 fast) | closing run, `make clock-report` |
| idle standard-cell power | 15% of sustained at most | 9.1% (7.12 of 78.41 mW) | closing run, `make power` on the final netlists with wires, typical |
| virus standard-cell power | 1.3 times sustained at least | 1.347 times (105.60 mW) | the same |
| virus activity | every lane changes state each iteration, every SRAM cycles | 8 of 8 lanes in 51 of 51 iterations, 18 SRAMs enabled on every port | closing run, `make virus-report` |
| static IR drop, partition | 0.48% at virus power | 0.131% (1.57 mV) | part_signoff_7 |
| static IR drop, top | 1.12% at virus power | 0.279% (3.35 mV) | top_signoff_7 |
| drop from the taps to a copy's cells | 2% at 1.25 times virus power | 3.68 mV at most (19.2% of the budget, u_part_ne and u_part_se VDD) | closing run, `make ir-maps` |
| mutants | 26 of 30, 14 of 20 in control | partition 93% and 85% in control, top 93% and 90% | part_signoff_7, top_signoff_7 |
| coverage | 90% lines and branches | partition 99.66% and 99.60%, top 99.79% and 99.54% | part_signoff_7, top_signoff_7 |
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
