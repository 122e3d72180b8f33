# Killinite-CLU

Killinite-CLU builds energy clusters for one eight-module region of a calorimeter trigger. An event of
384 cell energies arrives on a 64-bit AXI4-Stream, four partitions run a cellular automaton that labels
every cell with its cluster seed, and the top sums energy and position per cluster and sends the
clusters, largest first, on a second stream. It is built on IHP SG13G2 at 150 MHz as one partition
(`clu_part`), hardened once and placed four times, and a top level (`clu_top`).

![The routed top: four partitions, two per side of the spine, the east pair mirrored](doc/images/clu_top.png)

The picture is written by `scripts/layout_picture` from the top's final DEF, layout of commit 23993de.

The Killinite-CLU specification, the interface, the floorplan, clocking and power plan, the design
review and the integration notes are in `doc/`. The installed `signoff` command is the project's
sign-off and a required tool. The synthesis, layout, simulation and equivalence tools, their versions
and the step each runs are listed in the Tools notes in `tools/`.

## Status

The partition is **signed off**: its whole sign-off run gave SIGNOFF PASS (run record Partition
sign-off 2). The top is **not signed off**: its whole run gave SIGNOFF OPEN, with every check
passed but one setup path of 1.3 ps at an SRAM data pin, which stands in `signoff/pending` (run
record Top sign-off 1). Both levels reach GDS from committed files, and CI (`make ci`) runs the flow of both levels
through detailed routing, the equivalence proofs, the bench and the project checks' failing cases.
A clean clone at commit 3468e3d passed CI with 19 steps in 41 minutes, and its top layout gave the
same slack as this one (+0.119 ns setup, +0.081 ns hold at the ECO).

Figures in this README come from commit 23993de (layouts, sign-off and the project's checks), except
where a row names another run.

Closed: specification, review table, reference model and bench (12 runs), RTL of both levels,
constraints by mode, synthesis, floorplan, pins, grids, scan chains, clock trees, routing to GDS at
both levels, hand-off views of both levels, an ECO stage at each level, the equivalence proof of each level's last
netlist, the whole sign-off of the partition, the whole sign-off of the top with one open item, flat
timing and clock latency across both levels in the functional mode, power from the final netlists
with their wires, the scan shift simulation and the BIST stuck-bit runs on the final netlists.

Open: the top's one setup miss of 1.3 ps (sign-off reads the top's slow corner 0.1 to 0.3 ns worse
than the router's own extraction), flat timing of the shift and mbist modes, and the power and drop
of each partition copy at its own activity. The top's global route ends 3,034 tracks over its
adjusted capacity, none over the real capacity, and detailed routing closes there with no violation.
The partition's sign-off ran with the bench before its virus run kept `clk_reg` at 40 ns, so its
recorded bench figures need a new `--record` at its next run.

RTL freeze: the RTL is frozen at commit 0c5fd7a. At that commit the partition synthesizes to
47,666 cells, 0.72 mm2 of standard cells (1.02 mm2 with its four SRAMs), and the top's own logic to
29,087 cells, 0.49 mm2 (0.59 mm2 with its two SRAMs). At 63% partition utilisation and 40 um channels
the partition is 1,500 x 1,270 um and the die 3,560 x 2,627 um. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit. One change came after the freeze: six of
the top's clock gates also run during reset (commit 54dc412, for gate simulation that failed from a
random start). The top now synthesizes to 29,170 cells.

## Targets and results

| figure | target | measured | run |
| --- | --- | --- | --- |
| clock `clk_core`, setup at slow | 150 MHz, no negative slack | partition +0.069 ns; top -0.0013 ns (1 endpoint, pending) | part_signoff_2, top_signoff_1 |
| hold at fast, every mode | no negative slack | partition +0.069 ns, top +0.042 ns | part_signoff_2, top_signoff_1 |
| flat timing across both levels, func | no negative slack | setup +0.075 ns (slow), hold +0.064 ns (fast) | top_route_2, `make flat-timing` |
| event interval, virus run | 640 cycles at most | 601.7 cycles (sustained 578.2) | top_signoff_1, `+test=virus` |
| cells per partition | 29,000 planned, 87,000 at most | 47,666 at synthesis | synthesis at 0c5fd7a |
| cells at the top | 20,000 planned, 60,000 at most | 29,170 at synthesis | synthesis at 54dc412 |
| cells in all | 136,000 planned | 219,834 (4 x 47,666 + 29,170) | synthesis |
| LANES | 2 planned, 1 to 3 accepted | 2 | specification, Sizing |
| partition utilisation at start | 63% | 63% at the floorplan, 66% routed | part_route_2 |
| channel between partitions | 40 um at most | 40 um | floorplan check |
| die area | 5.2 mm2 estimated | 9.35 mm2 (3,560 x 2,627 um) | top_route_2 |
| insertion delay | 6.0 ns at most | 3.98 ns flat at slow (1.68 ns fast) | top_route_2, `make clock-report` |
| clock skew | 0.7 ns at most | 0.663 ns flat at slow with SRAM pins, 0.462 ns over registers | top_route_2, `make clock-report` |
| idle standard-cell power | 15% of sustained at most | 11.1% (9.47 of 85.01 mW) | final netlists with wires, typical, `make power POWER_STAGE=6_final` |
| virus standard-cell power | 1.3 times sustained at least | 1.34 times (113.87 mW) | the same |
| static IR drop, partition | 0.48% at virus power | 0.163% (1.96 mV) | part_signoff_2 |
| static IR drop, top | 1.12% at virus power | 0.364% (4.16 mV VDD, 4.36 mV VSS); a partition copy's supply pins 2.5 to 3.6 mV | top_signoff_1 |
| mutants | 26 of 30, 14 of 20 in control | partition 90% and 80% in control, top 90% and 90% | part_signoff_2, top_signoff_1 |
| coverage | 90% lines and branches | partition 99.66% and 99.60%, top 99.79% and 99.39% (lines, branches) | part_signoff_2, top_signoff_1 |
| scan shift through every chain | all chains shift | 8 chains of 4,124 flops, no bit wrong | `make scan-shift` on the final netlists |
| BIST on the final netlists | passes clean, fails on a stuck bit | clean pass, 3 of 3 stuck bits caught | `make bist-netlist` |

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
| `make views-clu_part`, `make views-clu_top` | hand-off views of a level: LEF, Liberty for each corner, netlist, SPEF, SDC (and GDS for the top) |
| `make checks` | the project's own checks: four-state, scan shift, clock latency, flat timing, power and BIST |
| `make check-cases` | shows each project check failing on a bad input |
| `make signoff-part`, `make signoff-top` | the whole sign-off of one level, into `build/signoff/<level>` |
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
