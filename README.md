# Killinite-CLU

Killinite-CLU builds energy clusters for one eight-module region of a calorimeter trigger. An event of
384 cell energies arrives on a 64-bit AXI4-Stream, four partitions run a cellular automaton that labels
every cell with its cluster seed, and the top sums energy and position per cluster and sends the
clusters, largest first, on a second stream. It is built on IHP SG13G2 at 150 MHz as one partition
(`clu_part`), hardened once and placed four times, and a top level (`clu_top`).

The specification is `doc/specification.rst` and the port tables are in `doc/interface.rst`.

## Targets and results

| figure | target | measured |
| --- | --- | --- |
| clock `clk_core` | 150 MHz (6.666 ns) at the slow corner | |
| cells per partition | 29,000 planned | 47,233 at synthesis |
| cells at the top | 20,000 planned | 29,223 at synthesis |
| event interval | 640 cycles at most | |

## Building

Every result is rebuilt from the committed files into `build/`. A stage is redone when the content of
its inputs changes.

| command | result |
| --- | --- |
| `make synth` | netlists of both levels in `build/<level>/synth/` |
| `make place` | placed layouts of the levels that have a flow |
| `make early` | sign-off's constraint checks on the placed layouts, or on the netlists before placement |
| `make eqcheck-<level>` | proof that the last netlist of the level's flow equals its RTL |
| `make eqcheck-rejects-inverted-port` | shows the proof failing on a partition netlist with one inverted output |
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
| `tools/` | the synthesis script and everything else that depends on our own tools; `tools/README.rst` lists the tool for each step |
| `doc/` | specification, interface, floorplan and integration notes |
| `runs/` | the record of runs |
