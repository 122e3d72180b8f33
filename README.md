# Killinite-CLU

Killinite-CLU builds energy clusters for one eight-module region of a calorimeter trigger. An event of
384 cell energies arrives on a 64-bit AXI4-Stream, four partitions run a cellular automaton that labels
every cell with its cluster seed, and the top sums energy and position per cluster and sends the
clusters, largest first, on a second stream. It is built on IHP SG13G2 at 150 MHz as one partition
(`clu_part`), hardened once and placed four times, and a top level (`clu_top`).

![The routed top: four partitions, two per side of the spine, the east pair mirrored](doc/images/clu_top.png)

The Killinite-CLU specification, the interface, the floorplan, clocking and power plan, the design
review and the integration notes are in `doc/`. The installed `signoff` command is the project's
sign-off and a required tool. The synthesis, layout, simulation and equivalence tools, their versions
and the step each runs are listed in the Tools notes in `tools/`.

## Status

The design is **not signed off**. Both levels reach GDS from committed files, CI passes (19 steps, a
clean clone at commit 3724695 took 13 minutes), and the functional checks pass, but no whole sign-off
run has yet given SIGNOFF PASS at either level. What fails stands in `signoff/pending` with its
figure.

Closed: specification, review table, reference model and bench (12 runs), RTL of both levels, constraints
by mode, synthesis, floorplan, pins, grids, scan chains, clock trees, routing to GDS at both levels,
partition views, the equivalence proof of each level's last netlist, idle and virus power on the
synthesized netlists, the scan shift simulation on the routed netlists.

Open: a whole sign-off run of the top, the BIST stuck-bit runs on the final netlist, the power
figures and the drop from the final netlists with their wires, and the IR map of each partition copy.

RTL freeze: the RTL is frozen at commit 0c5fd7a. At that commit the partition synthesizes to
47,666 cells, 0.72 mm2 of standard cells (1.02 mm2 with its four SRAMs), and the top's own logic to
29,087 cells, 0.49 mm2 (0.59 mm2 with its two SRAMs). At 63% partition utilisation and 40 um channels
the partition is 1,500 x 1,270 um and the die 3,560 x 2,627 um. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

## Targets and results

Figures are from the runs recorded in `runs/` at the commits named there, on the RTL of commit
0c5fd7a. Power figures are from the synthesized netlists at the typical corner with ideal clocks
(`make power`), so they are estimates until the final netlists with their wires are measured.

| figure | target | measured | run |
| --- | --- | --- | --- |
| clock `clk_core`, setup at slow | 150 MHz, no negative slack | partition +0.08 ns, top +0.18 ns, routed, flow extraction | part_route_2, top_route_1 |
| hold at fast, every mode | no negative slack | partition +0.04 ns, top +0.09 ns (shift) | part_route_2, top_route_1 |
| event interval, virus run | 640 cycles at most | 601.7 cycles (sustained 578.2) | bench, `+test=virus` |
| cells per partition | 29,000 planned, 87,000 at most | 47,666 at synthesis | synthesis at 0c5fd7a |
| cells at the top | 20,000 planned, 60,000 at most | 29,087 at synthesis | synthesis at 0c5fd7a |
| cells in all | 136,000 planned | 219,751 (4 x 47,666 + 29,087) | synthesis at 0c5fd7a |
| LANES | 2 planned, 1 to 3 accepted | 2 | specification, Sizing |
| partition utilisation at start | 63% | 63% at the floorplan, 66% routed | part_route_2 |
| channel between partitions | 40 um at most | 40 um | floorplan check |
| die area | 5.2 mm2 estimated | 9.35 mm2 (3,560 x 2,627 um) | top_route_1 |
| insertion delay | 6.0 ns at most | 3.99 ns flat at slow (1.70 ns fast) | top_route_1, `make clock-report` |
| clock skew | 0.7 ns at most | 0.64 ns flat at slow with SRAM pins, 0.43 ns over registers | top_route_1 |
| idle standard-cell power | 15% of sustained at most | 4.7% (1.63 of 34.74 mW) | `make power`, estimate |
| virus standard-cell power | 1.3 times sustained at least | 1.52 times (52.65 mW) | `make power`, estimate |
| static IR drop, partition | 0.48% at virus power | about 2 mV (0.17%), estimate | flow/part/pdn.tcl estimate |
| static IR drop, top | 1.12% at virus power | 10.0 mV VDD, 9.4 mV VSS (0.83%) at an upper-bound current, estimate | top_ir_1, top_route_1 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff --only mutants` |
| coverage | 90% lines and branches | 99.79% lines, 99.39% branches | `signoff --only coverage` |
| scan shift through every chain | all chains shift | 8 chains of 4,124 flops, no bit wrong | top_route_1, `make scan-shift` |

The die is larger than the plan's estimate because each lane selects six neighbor states a cycle from
128 candidates, and the partition's flops (arrays, snapshot, halo caches and pipelines) alone take
0.34 mm2; the boundary-row rule of the specification (Neighbor table) halved it.

## Building

Every result is rebuilt from the committed files into `build/`. A stage is redone when the content of
its inputs changes.

| command | result |
| --- | --- |
| `make synth` | netlists of both levels in `build/<level>/synth/` |
| `make place` | placed layouts of the levels that have a flow |
| `make early` | sign-off's constraint checks on the placed layouts, or on the netlists before placement |
| `make equivalence-<level>` | proof that the last netlist of the level's flow equals its RTL |
| `make equivalence-rejects-inverted-port` | shows the proof failing on a partition netlist with one inverted output |
| `make layout-check-<level>` | the flow's logs and reports held to constraints, placement, grid, routing and slack |
| `make ci` | the continuous-integration run, which ends with `N passed, M failed` |
| `make signoff` | the full sign-off of both levels |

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
