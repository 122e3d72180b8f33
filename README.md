# Killinite-CLU

Killinite-CLU builds energy clusters for one eight-module region of a calorimeter trigger. An event of
384 cell energies arrives on a 64-bit AXI4-Stream, four partitions run a cellular automaton that labels
every cell with its cluster seed, and the top sums energy and position per cluster and sends the
clusters, largest first, on a second stream. It is built on IHP SG13G2 at 150 MHz as one partition
(`clu_part`), hardened once and placed four times, and a top level (`clu_top`).

![The routed top: four partitions, two per side of the spine, the east pair mirrored](doc/images/clu_top.png)

The picture is written by `scripts/layout_picture` from the top's final DEF, layout of commit 915cd29.

The Killinite-CLU specification, the interface, the floorplan, clocking and power plan, the design
review and the integration notes are in `doc/`. The installed `signoff` command is the project's
sign-off and a required tool. The synthesis, layout, simulation and equivalence tools, their versions
and the step each runs are listed in the Tools notes in `tools/`.

## Status

Figures in this README come from the closing run at commit 915cd29 (run records Partition sign-off
8 and Top sign-off 8): `make signoff THREADS=8 SIGNOFF_RECORD=--record` on a clean clone, which built
both levels from the committed files to GDS and views, ran the partition's whole sign-off, the top's,
the extraction gap of each level and every project check, and passed every step in that one
invocation. Rows that name another run say so.

- The partition is **signed off**: SIGNOFF PASS, 29 checks (Partition sign-off 8).
- The top is **signed off**: SIGNOFF PASS, 30 checks (Top sign-off 8).
- **Release 1.0**: `make release` on the same clone and layouts gave SIGNOFF PASS with the release
  bars at both levels, the record check included (run record Release 6).
- Every project check passes on the final netlists: four-state, scan shift through every chain, the
  BIST with stuck bits, flat timing in the func, shift and mbist modes at slow and fast, the clock
  report, power of the three workloads, the virus report and the IR maps. The extraction gap of
  each level is within its ECO's margin.
- CI (`make ci`) passed on a clean clone with an empty HOME at 915cd29: 19 steps in 11 minutes, with
  two steps side by side on three threads while the closing run used eight more cores. It passed
  again at f9ba8af (19 steps, 10 minutes); the commits after 915cd29 change only notes, run records,
  recorded figures, the layout picture and `signoff/pending`, and the last one only the README.

Closed in this round:

- Global routing ends with no track over its adjusted capacity at both levels: the partition after
  its first pass and after its repairs, the top after its repairs (1 after the first pass), against
  2 and 20. The partition keeps 30% of Metal2 in reserve instead of 40% (Partition route 4). At the
  top, the tables' pin edges and north ends lie on the router's 7.2 um gcells, so no gcell in front
  of their pins keeps a sliver of two tracks; each spine strap is centred between two Metal2/Metal4
  tracks, so its stacks block two tracks a layer instead of three; the clock root widens stacks
  within 60 um instead of 100, which kept wide pads off the strap pairs at the tables' north
  corners; and Metal2 keeps 20% in reserve instead of 30% (Top route 7). Both rows left
  `signoff/pending`, which is now empty.
- The top's own drop fell at its spots: worst 3.43 mV on VDD (3.67) and 3.25 on VSS (3.54), the
  accumulator tables 3.18 and 3.08 mV (3.52 and 3.49), in the project's drop maps (Top sign-off 8).
- The top's worst path into a flop or an SRAM pin has +0.26 ns at the slow corner, against a
  sign-off setup margin of +0.041 ns before (Top route 7; but see the first open item).

Open:

- The global route's figure moves between placements of the same netlist. Over eight draws of the
  placer's seed the adopted top settings ended 0 to 5 tracks over, and over four the partition's
  0 to 4; the closing layouts are the flow's default draw, at 0 (Partition route 4, Top route 7).
- Sign-off's setup slack at the top reads 0.000 ns (func and mbist, slow; flat timing the same): the
  lockup latch `scan_lockup_top_105` at `u_part_se/scan_out[3]` borrows 0.23 ns of its open half
  period, since the partition's chain 3 ends in its north band and its route to the pin takes 2.5 ns.
  Three more lockup latches at partitions' `scan_out` meet with 0.03 to 0.15 ns. A budget of 60% of
  the period on the partition's `scan_out` was tried and not adopted, because every change of the
  partition's constraints places it anew, and the draws that followed missed global routing or a
  reset recovery path (Partition route 4, Top route 7).
- Each copy's own drop rose from 1.53 to 1.70 mV inside with the partition's new placement, and the
  worst path from the taps to a copy's cells from 3.68 to 3.85 mV (20.0% of the budget at 1.25 times
  virus power); sign-off reads the partition at 0.136% and the top at 0.287% (0.131% and 0.279%
  before). Every spot is within its share of the budget.
- The flat clock skew with SRAM clock pins depends on where the tree builder puts the top's leaf
  buffers, since it does not see that the tables block the wires between the spine's columns: it is
  0.645 ns on this layout, and one layout with a branch that crossed the tables twice read 0.805 ns
  against the 0.7 ns limit (Top route 6).
- The scan chain that closes with the `clk_reg` flops ends on whichever of them stitching places
  last, and that flop drives a `scan_out` port. The top's `[[crossing]]` entry names the flop of the
  current layout (`u_spi.miso_shift`), so a layout that ends the chain elsewhere fails crossings
  until the entry follows it, as the first invocation of this round's closing run did (Top sign-off
  8). Sign-off asks each name listed there to match, so the entry cannot name every register that
  could end the chain.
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
| clock `clk_core`, setup at slow | 150 MHz, no negative slack | partition +0.208 ns, top 0.000 ns (a lockup latch borrows 0.23 ns; +0.26 ns into flops and SRAM pins) | part_signoff_8, top_signoff_8 |
| hold at fast, every mode | no negative slack | partition +0.067 ns, top +0.090 ns (shift) | part_signoff_8, top_signoff_8 |
| flat timing across both levels | no negative slack, every mode | setup 0.000 ns (func and mbist, slow, the same latch), hold +0.055 ns (shift, fast) | closing run, `make flat-timing` |
| event interval, virus run | 640 cycles at most | 604.2 cycles | part_signoff_8, `+test=virus` |
| cells per partition | 29,000 planned, 87,000 at most | 47,662 at synthesis | part_signoff_8 |
| cells at the top | 20,000 planned, 60,000 at most | 29,331 at synthesis | top_signoff_8 |
| LANES | 2 planned, 1 to 3 accepted | 2 | specification, Sizing |
| die area, partition | 1,905,000 um2 at most | 1,904,510 um2 (1,499.52 x 1,270.08 um) | part_signoff_8 |
| die area, top | 9,360,000 um2 at most | 9,359,943 um2 (3,625.44 x 2,581.74 um) | top_signoff_8 |
| insertion delay | 6.0 ns at most | 3.893 ns flat at slow, 1.634 ns at fast | closing run, `make clock-report` |
| clock skew | 0.7 ns at most | 0.645 ns at slow with SRAM clock pins (0.317 fast); 0.343 ns over registers (0.194 fast) | closing run, `make clock-report` |
| idle standard-cell power | 15% of sustained at most | 9.2% (7.18 of 78.45 mW) | closing run, `make power` on the final netlists with wires, typical |
| virus standard-cell power | 1.3 times sustained at least | 1.341 times (105.24 mW) | the same |
| virus activity | every lane changes state each iteration, every SRAM cycles | 8 of 8 lanes in 51 of 51 iterations, 18 SRAMs enabled on every port | closing run, `make virus-report` |
| static IR drop, partition | 0.48% at virus power | 0.136% (1.63 mV) | part_signoff_8 |
| static IR drop, top | 1.12% at virus power | 0.287% (3.44 mV) | top_signoff_8 |
| drop from the taps to a copy's cells | 2% at 1.25 times virus power | 3.85 mV at most (20.0% of the budget, u_part_ne VDD) | closing run, `make ir-maps` |
| mutants | 26 of 30, 14 of 20 in control | partition 93% and 85% in control, top 93% and 90% | part_signoff_8, top_signoff_8 |
| coverage | 90% lines and branches | partition 99.66% and 99.60%, top 99.79% and 99.54% | part_signoff_8, top_signoff_8 |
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
