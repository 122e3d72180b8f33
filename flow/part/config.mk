export DESIGN_NAME     = clu_part
export DESIGN_NICKNAME = clu_part
export PLATFORM        = ihp-sg13g2

PART_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(PART_DIR)/../..)
COMMON_DIR := $(REPO_DIR)/flow/common

# INPUTS
export WORK_HOME           ?= $(REPO_DIR)/build/clu_part
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/clu_part/synth/clu_part.v
export SDC_FILE            ?= $(REPO_DIR)/flow/constraints/clu_part.sdc
export CLU_SDC_FILE        ?= $(SDC_FILE)

# VIEWS FOR THE TOP
export ABSTRACT_SOURCE ?= 6_final
export CLU_VIEWS_DIR   ?= $(WORK_HOME)/views

# SRAM VIEWS
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# PARASITICS
# Extraction takes the kit's via resistance (layer_rc.tcl, also before the final report), and
# extracted wires get sign-off's capacitance scale for each corner (12% more at slow and 12%
# less at fast, the C_UNIT of its SPEF). Placement, the tree and global routing keep the
# platform's estimates.
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/layer_rc.tcl
export RC_CORNER_SCALE      = slow 1.12 typ 1.0 fast 0.88

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(PART_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_replace.tcl
export IO_CONSTRAINTS      = $(PART_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PART_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 0 0    # keep-outs come from the macro script
export PDN_TCL             = $(PART_DIR)/pdn.tcl
export POST_PDN_TCL        = $(COMMON_DIR)/write_floorplan_def.tcl
export MAKE_TRACKS         = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(COMMON_DIR)/fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# PLACEMENT
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Cells swell until global routes use 90% of the capacity, not 100%, which leaves room for the
# tree and the repairs that come after placement (Partition route 5).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/post_place.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 500
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_MAX_SKEW           = 0.1
# CTS_ARGS replaces the flow's own flags, so the cluster size, buffer distance and buffers are given again.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# ROUTING AND FILL
# The first routes settle after about 20 rounds; the limit of 100 lets them go on where one
# track is still over, as at the top.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 25 -verbose
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO
# The routed design is repaired where extracted slack falls below these margins, or slew and
# capacitance come within ECO_LIMIT_MARGIN percent of their limits. The setup margin covers the
# 22 ps by which this extraction read an endpoint better than sign-off's (Extraction gap 1).
export ECO_SETUP_MARGIN ?= 0.05
# Setup is repaired to 0.1 ns more than that, because flat timing of the whole die read a path
# inside a copy (u_lane1.table_word to u_lane1.compare_key, mbist mode, slow corner) 0.08 ns
# worse than the partition's own sign-off did (Flat timing 2). The extraction gap check keeps
# ECO_SETUP_MARGIN.
export ECO_FLAT_SETUP_MARGIN ?= 0.1
export ECO_HOLD_MARGIN  ?= 0.02
export ECO_LIMIT_MARGIN ?= 10
# Edges slower than ECO_SLOW_EDGE on paths within ECO_SLOW_EDGE_WINDOW get a buffer. The window
# covers the 0.105 ns by which this extraction read a slow-edged path better than sign-off on
# Partition route 3, with the setup margin on top.
export ECO_SLOW_EDGE        ?= 0.75
export ECO_SLOW_EDGE_WINDOW ?= 0.15
# SRAM inputs allow 0.595 ns at the slow corner. Those above 0.5 ns get a buffer at the pin.
export ECO_SRAM_PIN_SLEW    ?= 0.5
