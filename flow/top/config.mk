export DESIGN_NAME     = clu_top
export DESIGN_NICKNAME = clu_top
export PLATFORM        = ihp-sg13g2

TOP_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR   := $(abspath $(TOP_DIR)/../..)
COMMON_DIR := $(REPO_DIR)/flow/common

# INPUTS
export WORK_HOME           ?= $(REPO_DIR)/build/clu_top
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/clu_top/synth/clu_top.v
export SDC_FILE            ?= $(REPO_DIR)/flow/constraints/clu_top.sdc
export CLU_SDC_FILE        ?= $(SDC_FILE)

# PARTITION AND SRAM VIEWS
PART_VIEWS ?= $(REPO_DIR)/build/clu_part/views
PART_GDS   ?= $(REPO_DIR)/build/clu_part/results/ihp-sg13g2/clu_part/base/6_final.gds
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELL   = RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_CELL).lef $(PART_VIEWS)/clu_part.lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_CELL).gds $(PART_GDS)

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib \
                             $(PART_VIEWS)/clu_part_slow_1p08V_125C.lib
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib \
                             $(PART_VIEWS)/clu_part_fast_1p32V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib \
                             $(PART_VIEWS)/clu_part_typ_1p20V_25C.lib

# PARASITICS
# Extraction takes the kit's via resistance (layer_rc.tcl, also before the final report), and
# extracted wires get sign-off's capacitance scale for each corner (12% more at slow and 12%
# less at fast, the C_UNIT of its SPEF). Placement, the tree and global routing keep the
# platform's estimates.
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/layer_rc.tcl
export RC_CORNER_SCALE      = slow 1.12 typ 1.0 fast 0.88

# FLOORPLAN
# The channel between the north and south partitions holds no cells, and no signal crosses
# it, since every partition pin faces the spine. 10 um of the 40 um that the floorplan rules
# allow are kept, and the height saved widens the spine (floorplan.tcl).
export TOP_CHANNEL         = 10
export PRE_FLOORPLAN_TCL   = $(TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_replace.tcl
export IO_CONSTRAINTS      = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 0 0    # keep-outs come from the macro script
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_DIR)/taps.tcl
export MAKE_TRACKS         = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(TOP_DIR)/fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# PLACEMENT
export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(COMMON_DIR)/post_place.tcl

# CLOCK TREE
# The tree starts at the clock mux at the spine centre and is balanced against the
# partitions' internal latency, which their timing views carry. Its trunk, from the root to a
# tap beside each partition's clock pin and to a tap in each of the spine's four regions
# round the accumulator tables, is laid out by pre_cts.tcl (clock_trunk.tcl).
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 500
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_MAX_SKEW           = 0.2
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)
# The tree builder may copy gates of the clock network; the two clock muxes are kept single
# (pre_cts.tcl), because the clk_reg delay cells sit behind one of them.
export PRE_CTS_TCL            = $(TOP_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# ROUTING AND FILL
# Global routing was still removing overflow when it reached the flow's 30 congestion
# iterations, and settles within 100 (Top route 5).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 100 -congestion_report_iter_step 25 -verbose
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# ECO
# Hold pads that the top's ECO moves onto a short path keep 0.1 ns of hold, as the flow's
# repair does at the SRAM pins.
# With the kit's via resistance and corner scales, the ECO's extraction read no endpoint more
# than 4 ps better than sign-off's on the top and 22 ps on the partition (200 worst endpoints
# each, Extraction gap 1), so setup is repaired to 0.05 ns.
export ECO_SETUP_MARGIN ?= 0.05
export ECO_HOLD_MARGIN  ?= 0.02
export ECO_PAD_MARGIN   ?= 0.1
export ECO_LIMIT_MARGIN ?= 10
export ECO_CROSSING_MARGIN ?= 0.15
# Shift-mode hold pads stay off functional paths with less setup slack than a delay cell
# (0.71 ns at the slow corner) and the setup margin.
export ECO_SHIFT_PAD_GUARD ?= 0.8
# Each copy's latest registers are aimed at ECO_PART_CLOCK_AIM after the top's latest registers
# at the slow corner, and aligned again while any copy is more than half ECO_PART_CLOCK_SPREAD
# from that aim (eco.tcl). The spread is about a fifth of a leaf buffer's delay. The aim lies in
# the middle of the range in which the top's registers and tables stay inside each copy's
# window of clock arrivals, and the copy's latest registers read up to 0.05 ns later here than
# in flat timing (Clock tree 1).
export ECO_PART_CLOCK_AIM    ?= 0.065
export ECO_PART_CLOCK_SPREAD ?= 0.03
# Edges slower than ECO_SLOW_EDGE on paths within ECO_SLOW_EDGE_WINDOW get a buffer. The window
# covers the 0.105 ns by which this extraction read a slow-edged path better than sign-off on
# Partition route 3, with the setup margin on top.
export ECO_SLOW_EDGE        ?= 0.75
export ECO_SLOW_EDGE_WINDOW ?= 0.15
# SRAM inputs allow 0.595 ns at the slow corner. Those above 0.5 ns get a buffer at the pin.
export ECO_SRAM_PIN_SLEW    ?= 0.5
