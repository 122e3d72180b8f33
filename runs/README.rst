Runs
====

Each run that decided something about the layout has a record here. WNS and
TNS are setup at the slow corner, hold is the worst over both corners, and
overflow is counted in tracks over the adjusted capacity at global route.
Area counts standard cells and macros, and utilisation divides it by the core.

================  =========  =============  ========  =======  ========  ========  =====  =============  ====
run               level      stage reached  WNS (ns)  TNS      hold      overflow  DRC    area (um2)     util
================  =========  =============  ========  =======  ========  ========  =====  =============  ====
part_place_1      clu_part   placement      +0.08     0        --        --        --     1,187,080      63%
part_cts_1        clu_part   clock tree     -1.27     -198     +0.08     --        --     1,244,253      66%
part_grt_1        clu_part   global route   --        --       --        54,485    --     1,232,275      66%
part_cts_2        clu_part   clock tree     +0.20     0        +0.10     --        --     1,220,895      65%
part_route_1      clu_part   GDS, views     +0.31     0        +0.04     6         0      1,261,938      67%
part_route_2      clu_part   GDS, views     +0.08     0        +0.04     0         0      1,246,828      66%
part_signoff_1    clu_part   sign-off       +0.069    0        +0.069    0         0      1,246,830      66%
part_signoff_2    clu_part   sign-off       +0.069    0        +0.069    0         0      1,246,830      66%
top_place_1       clu_top    placement      +0.18     0        --        --        --     8,307,687      94%
top_cts_1         clu_top    clock tree     -0.16     --       --        --        --     --             --
top_grt_1         clu_top    global route   --        --       --        11,366    --     --             --
top_ir_1          clu_top    static drop    --        --       --        --        --     --             --
top_route_1       clu_top    GDS            +0.18     0        +0.09     40        0      8,388,610      93%
top_route_2       clu_top    GDS            +0.119    0        +0.080    3,034     0      8,400,260      93%
top_signoff_1     clu_top    sign-off       -0.0013   -0.0013  +0.042    3,034     0      8,400,260      93%
ir_maps_1         clu_top    static drop    --        --       --        --        --     --             --
extraction_gap_1  both       sign-off SPEF  --        --       --        --        --     --             --
part_route_3      clu_part   sign-off       -0.023    -0.023   +0.073    0         0      1,225,259      65%
top_route_3       clu_top    GDS, views     +0.152    0        +0.095    2         0      8,382,631      93%
clock_latency_1   both       flat clock     --        --       --        --        --     --             --
flat_timing_1     both       flat timing    -0.0004   --       +0.060    --        --     --             --
ir_hotspots_1     clu_top    static drop    --        --       --        --        --     --             --
top_route_4       clu_top    GDS, views     +0.060    0        +0.131    1,149     0      8,395,225      93%
part_signoff_3    clu_part   sign-off       +0.075    0        +0.069    0         0      1,246,844      66%
top_signoff_2     clu_top    sign-off       +0.081    0        +0.131    1,149     0      8,395,225      93%
release_1         both       release        +0.075    0        +0.069    1,149     0      --             --
top_route_5       clu_top    GDS, views     +0.022    0        +0.111    62        0      8,393,909      93%
ir_hotspots_2     clu_top    global route   --        --       --        --        --     --             --
top_signoff_3     clu_top    sign-off       +0.096    0        +0.074    62        0      8,393,909      93%
part_signoff_4    clu_part   sign-off       +0.075    0        +0.069    0         0      1,246,844      66%
top_signoff_4     clu_top    sign-off       +0.061    0        +0.072    62        0      8,393,684      93%
release_2         both       release        +0.061    0        +0.069    62        0      --             --
ir_hotspots_3     clu_top    static drop    --        --       --        --        --     --             --
part_signoff_5    clu_part   sign-off       +0.075    0        +0.069    0         0      1,246,844      66%
top_signoff_5     clu_top    sign-off       +0.121    0        +0.042    323       0      8,398,628      93%
release_3         both       release        +0.075    0        +0.042    323       0      --             --
ir_hotspots_4     clu_top    static drop    +0.065    0        +0.123    73        0      --             --
part_signoff_6    clu_part   sign-off       +0.075    0        +0.069    0         0      1,246,844      66%
top_signoff_6     clu_top    sign-off       +0.079    0        +0.097    73        0      8,392,752      93%
release_4         both       release        +0.075    0        +0.069    73        0      --             --
top_route_6       clu_top    GDS            +0.163    0        +0.129    7         0      8,394,553      92%
ir_hotspots_5     clu_part   static drop    +0.171    0        +0.060    2         0      --             --
part_signoff_7    clu_part   sign-off       +0.171    0        +0.060    2         0      1,245,876      66%
top_signoff_7     clu_top    sign-off       +0.041    0        +0.098    20        0      8,393,247      92%
release_5         both       release        +0.041    0        +0.060    20        0      --             --
part_route_4      clu_part   GDS, views     +0.203    0        +0.068    0         0      1,241,644      66%
top_route_7       clu_top    GDS, views     0.000     0        +0.126    0         0      8,393,494      92%
part_signoff_8    clu_part   sign-off       +0.208    0        +0.067    0         0      1,241,644      66%
top_signoff_8     clu_top    sign-off       0.000     0        +0.090    0         0      8,393,494      92%
release_6         both       release        0.000     0        +0.067    0         0      --             --
part_route_5      clu_part   GDS, views     +0.059    0        +0.058    0         0      --             --
scan_chains_1     both       placement      --        --       --        --        --     --             --
crossing_entry_1  clu_top    GDS            --        --       --        --        0      --             --
clock_tree_1      clu_top    GDS            +0.054    0        +0.129    10        0      --             --
top_route_8       clu_top    global route   --        --       --        7         0      --             --
drop_figure_1     clu_top    static drop    --        --       --        --        --     --             --
test_inputs_1     both       checks         --        --       --        --        --     --             --
flat_timing_2     both       sign-off       -0.0127   -0.0127  +0.049    10        0      --             --
part_signoff_9    clu_part   sign-off       +0.164    0        +0.057    0         0      1,253,844      66%
top_signoff_9     clu_top    sign-off       +0.035    0        +0.100    7         0      8,392,273      92%
release_7         both       release        +0.035    0        +0.057    7         0      --             --
rtl_repairs_1     both       GDS, views     +0.113    0        +0.085    354       0      --             --
part_signoff_10   clu_part   sign-off       +0.161    0        +0.063    1         0      1,251,031      66%
top_signoff_10    clu_top    sign-off       +0.112    0        +0.059    354       0      8,376,814      92%
release_8         both       release        +0.112    0        +0.059    354       0      --             --
wide_space_1      clu_top    GDS            --        --       --        --        --     --             --
part_signoff_11   clu_part   sign-off       +0.161    0        +0.063    1         0      1,251,031      66%
top_signoff_11    clu_top    sign-off       +0.119    0        +0.059    354       0      8,376,832      92%
release_9         both       release        +0.119    0        +0.059    354       0      --             --
================  =========  =============  ========  =======  ========  ========  =====  =============  ====

The WNS of 0.000 ns in top_route_7, top_signoff_8 and release_6 is a lockup latch at a
partition's scan_out that borrows 0.23 ns of its open half period; the worst path into a flop or
an SRAM pin there has +0.26 ns (Top route 7). From Scan chains 1 on, every chain ends beside its
pin and no latch borrows. Rows of trials over several placement draws (part_route_5,
clock_tree_1, top_route_8) give the default draw; the records give the others.
