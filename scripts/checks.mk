# PROJECT CHECKS
# A stage names the netlists that a check reads: synth (synthesis), 3_place or 4_cts (written from
# the layout database with wires estimated from the placement) or 6_final (routed, with its SPEF).
FOURSTATE_STAGE ?= synth
SCAN_STAGE ?= 6_final
TIMING_STAGE ?= 6_final
TIMING_CORNERS ?= slow fast
TIMING_MODES ?= func shift mbist
CLOCK_MODES ?= func
TIMING_PARASITICS ?= signoff
SIGNOFF_OUT ?= build/signoff
POWER_STAGE ?= synth
BIST_STAGE ?= 6_final

CHECKS := build/checks
CHECK_TOOLS = CHECK_SIMULATE='$(CHECK_SIMULATE)' CHECK_ACTIVITY='$(CHECK_ACTIVITY)' CHECK_STOP='$(CHECK_STOP)' \
    CHECK_TIMER='$(CHECK_TIMER)'

.PHONY: checks fourstate scan-shift clock-report flat-timing power bist-netlist virus-report ir-maps check-cases \
    scan-shift-fixture fourstate-rejects-unknown scan-shift-rejects-gated-chain clock-report-rejects-late-tree \
    flat-timing-rejects-long-path flat-timing-rejects-unknown-mode power-rejects-busy-idle bist-rejects-blind-bench \
    virus-rejects-steady-run ir-maps-rejects-missing-activity

checks: fourstate scan-shift clock-report flat-timing power bist-netlist virus-report

# STAGES
# $(call stage_netlist,LEVEL,STAGE) and $(call stage_spef,LEVEL,STAGE)
stage_netlist = $(if $(filter synth,$(2)),$($(1)_synth),$(if $(filter 6_final,$(2)),$($(1)_results)/6_final.v,$(CHECKS)/layout/$(1)/$(2).v))
stage_spef = $(if $(filter synth,$(2)),,$(if $(filter 6_final,$(2)),$($(1)_results)/6_final.spef,$(CHECKS)/layout/$(1)/$(2).spef))
# The final files have no rule here, so the scripts report them when they are missing.
stage_inputs = $(if $(filter 6_final,$(2)),,$(call stage_netlist,$(1),$(2)) $(call stage_spef,$(1),$(2)))
# Clocks stay ideal until the tree is built.
stage_propagated = $(if $(filter synth 3_place,$(1)),0,1)

# Netlist and wires of a stage before the final one, written from the stage's database
define layout_export
$(CHECKS)/layout/$(1)/%.v $(CHECKS)/layout/$(1)/%.spef: $$($(1)_results)/%.odb
	@mkdir -p $$(@D)
	CHECK_ODB=$$< CHECK_OUT=$(CHECKS)/layout/$(1)/$$* $$(subst {script},scripts/layout_export.tcl,$$(CHECK_TIMER)) \
	    > $(CHECKS)/layout/$(1)/$$*.log 2>&1 || { tail -n 20 $(CHECKS)/layout/$(1)/$$*.log; exit 1; }
endef
$(foreach level,clu_part clu_top,$(eval $(call layout_export,$(level))))

# FLAT TIMING SESSIONS
# Parasitics come from sign-off's extraction of the final layouts (signoff), one file a corner, or
# from the stage's own files (flow). The script substitutes the corner's full name for {corner}.
timing_spef = $(if $(filter signoff,$(TIMING_PARASITICS)),$(SIGNOFF_OUT)/$(1)/parasitics/{corner}.spef,$(call stage_spef,$(1),$(2)))

# $(call flat_session,SCRIPT,STAGE,MODE,CORNER,PROPAGATED,TOP_NETLIST,PART_NETLIST)
flat_session = CHECK_CORNER=$(4) CHECK_MODE=$(3) CHECK_PROPAGATED=$(5) \
    CHECK_PARASITICS=$(if $(6),none,$(TIMING_PARASITICS)) \
    CHECK_TOP_NETLIST=$(or $(strip $(6)),$(call stage_netlist,clu_top,$(2))) \
    CHECK_PART_NETLIST=$(or $(strip $(7)),$(call stage_netlist,clu_part,$(2))) \
    CHECK_TOP_SPEF=$(if $(6),,$(call timing_spef,clu_top,$(2))) \
    CHECK_PART_SPEF=$(if $(7),,$(call timing_spef,clu_part,$(2))) \
    $(subst {script},$(1),$(CHECK_TIMER))

# $(call flat_sessions,NAME,SCRIPT,STAGE,PROPAGATED,MODES,FIRST_LINE,VERDICT)
# Each mode and corner runs in a session of its own, because latencies mix between corners loaded
# together. The log keeps the paths, and the figures from FIRST_LINE on are printed. A session
# passes only with exit 0 and a PASS line that matches VERDICT.
define flat_sessions
	@case '$(TIMING_PARASITICS) $(3)' in \
	    'signoff 6_final' | flow\ *) ;; \
	    signoff\ *) echo "sign-off extracts only the final layouts: set TIMING_PARASITICS=flow for stage $(3)"; exit 1;; \
	    *) echo "TIMING_PARASITICS is '$(TIMING_PARASITICS)', not signoff or flow"; exit 1;; \
	esac
	@mkdir -p $(CHECKS)/$(1)
	@failed=0; for mode in $(5); do for corner in $(TIMING_CORNERS); do \
	    log=$(CHECKS)/$(1)/$${mode}_$$corner.log; \
	    $(call flat_session,$(2),$(3),$$mode,$$corner,$(4)) > $$log 2>&1; status=$$?; \
	    grep -h '^flat_load.tcl: ' $$log; \
	    if grep -q '$(6)' $$log; then sed -n '/$(6)/,$$p' $$log; else tail -n 20 $$log; fi; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS $(7)' $$log; then \
	        failed=1; grep -q '^\(PASS\|FAIL\) $(7)' $$log || echo "FAIL $$mode $$corner: no verdict (exit $$status)"; \
	    fi; \
	    echo "(log $$log)"; echo; \
	done; done; \
	grep -h '^\(PASS\|FAIL\) $(7)' $(foreach mode,$(5),$(foreach corner,$(TIMING_CORNERS),$(CHECKS)/$(1)/$(mode)_$(corner).log)); \
	test $$failed -eq 0
endef

# CHECKS
fourstate: $(call stage_inputs,clu_top,$(FOURSTATE_STAGE)) $(call stage_inputs,clu_part,$(FOURSTATE_STAGE))
	$(CHECK_TOOLS) scripts/fourstate_check --work $(CHECKS)/fourstate \
	    $(call stage_netlist,clu_top,$(FOURSTATE_STAGE)) $(call stage_netlist,clu_part,$(FOURSTATE_STAGE))

scan-shift: $(call stage_inputs,clu_top,$(SCAN_STAGE)) $(call stage_inputs,clu_part,$(SCAN_STAGE))
	$(CHECK_TOOLS) scripts/scan_shift_check --work $(CHECKS)/scan_shift \
	    $(call stage_netlist,clu_top,$(SCAN_STAGE)) $(call stage_netlist,clu_part,$(SCAN_STAGE))

clock-report: $(call stage_inputs,clu_top,$(TIMING_STAGE)) $(call stage_inputs,clu_part,$(TIMING_STAGE))
	$(call flat_sessions,clock_report,scripts/clock_report.tcl,$(TIMING_STAGE),1,$(CLOCK_MODES),^Clock ,clock)

flat-timing: $(call stage_inputs,clu_top,$(TIMING_STAGE)) $(call stage_inputs,clu_part,$(TIMING_STAGE))
	$(call flat_sessions,flat_timing,scripts/flat_timing.tcl,$(TIMING_STAGE),$(call stage_propagated,$(TIMING_STAGE)),\
	    $(TIMING_MODES),^partition,flat timing)

power: $(call stage_inputs,clu_top,$(POWER_STAGE)) $(call stage_inputs,clu_part,$(POWER_STAGE))
	$(CHECK_TOOLS) scripts/power_report --work $(CHECKS)/power \
	    $(if $(call stage_spef,clu_top,$(POWER_STAGE)),--top-spef $(call stage_spef,clu_top,$(POWER_STAGE))) \
	    $(if $(call stage_spef,clu_part,$(POWER_STAGE)),--part-spef $(call stage_spef,clu_part,$(POWER_STAGE))) \
	    $(if $(filter 0,$(call stage_propagated,$(POWER_STAGE))),--ideal-clocks) \
	    $(call stage_netlist,clu_top,$(POWER_STAGE)) $(call stage_netlist,clu_part,$(POWER_STAGE))

bist-netlist: $(call stage_inputs,clu_top,$(BIST_STAGE)) $(call stage_inputs,clu_part,$(BIST_STAGE))
	$(CHECK_TOOLS) scripts/bist_fault_check --work $(CHECKS)/bist \
	    $(call stage_netlist,clu_top,$(BIST_STAGE)) $(call stage_netlist,clu_part,$(BIST_STAGE))

virus-report:
	$(CHECK_TOOLS) scripts/virus_report --work $(CHECKS)/virus

# CASES
# Each case runs a check on a small netlist that breaks one rule, and passes only when the check
# fails for that reason. tests/cases/small holds the netlists that the cases change.
SMALL := tests/cases/small

# $(call rejects,CASE,MESSAGE,COMMAND)
define rejects
	@mkdir -p $(CHECKS)/cases
	@$(3) > $(CHECKS)/cases/$(1).log 2>&1; status=$$?; tail -n 25 $(CHECKS)/cases/$(1).log | sed 's/^/| /'; \
	if [ $$status -ne 1 ] || ! grep -q '$(2)' $(CHECKS)/cases/$(1).log; then \
	    echo "$(1): the check did not fail with '$(2)' (exit $$status)"; exit 1; \
	fi; \
	echo "$(1): rejected as it must be"
endef

check-cases: scan-shift-fixture fourstate-rejects-unknown scan-shift-rejects-gated-chain \
    clock-report-rejects-late-tree flat-timing-rejects-long-path flat-timing-rejects-unknown-mode \
    power-rejects-busy-idle bist-rejects-blind-bench virus-rejects-steady-run ir-maps-rejects-missing-activity

scan-shift-fixture:
	$(CHECK_TOOLS) scripts/scan_shift_check --work $(CHECKS)/cases/scan_fixture $(SMALL)/clu_top.v $(SMALL)/clu_part.v

fourstate-rejects-unknown:
	$(call rejects,fourstate_unknown,FOURSTATE FAIL evt_tready x,$(CHECK_TOOLS) scripts/fourstate_check \
	    --work $(CHECKS)/cases/fourstate_unknown tests/cases/fourstate_unknown/clu_top.v $(SMALL)/clu_part.v)

scan-shift-rejects-gated-chain:
	$(call rejects,scan_gated_chain,SCAN FAIL chain 3,$(CHECK_TOOLS) scripts/scan_shift_check \
	    --work $(CHECKS)/cases/scan_gated_chain tests/cases/scan_gated_chain/clu_top.v $(SMALL)/clu_part.v)

clock-report-rejects-late-tree:
	$(call rejects,clock_late_tree,FAIL skew,$(call flat_session,scripts/clock_report.tcl,,func,slow,1,\
	    $(SMALL)/clu_top.v,tests/cases/clock_late_tree/clu_part.v))

flat-timing-rejects-long-path:
	$(call rejects,timing_long_path,FAIL setup slack is negative,$(call flat_session,scripts/flat_timing.tcl,,func,slow,1,\
	    $(SMALL)/clu_top.v,tests/cases/timing_long_path/clu_part.v))

# A mode that the SDC doesn't know must stop the session, not time the block without constraints.
flat-timing-rejects-unknown-mode:
	$(call rejects,timing_unknown_mode,FAIL the SDC cannot be read in capture mode,$(call flat_session,\
	    scripts/flat_timing.tcl,,capture,slow,1,$(SMALL)/clu_top.v,$(SMALL)/clu_part.v))

power-rejects-busy-idle:
	$(call rejects,power_busy_idle,FAIL idle standard-cell power,$(CHECK_TOOLS) scripts/power_report \
	    --work $(CHECKS)/cases/power_busy_idle $(foreach workload,idle sustained virus,\
	    --activity $(workload)=tests/cases/power_busy_idle/$(workload).saif) $(SMALL)/clu_top.v $(SMALL)/clu_part.v)

# The BIST needs the SRAMs, which the small netlists lack, so this case runs on the stage's netlists
# and leaves the memories fault-free in the runs that should fail.
bist-rejects-blind-bench: $(call stage_inputs,clu_top,$(BIST_STAGE)) $(call stage_inputs,clu_part,$(BIST_STAGE))
	$(call rejects,bist_blind_bench,BIST FAIL injected run nw_table_sa0 passed,$(CHECK_TOOLS) scripts/bist_fault_check \
	    --no-inject --work $(CHECKS)/cases/bist_blind_bench \
	    $(call stage_netlist,clu_top,$(BIST_STAGE)) $(call stage_netlist,clu_part,$(BIST_STAGE)))

# The sustained run's energies do not alternate, so its lanes settle.
virus-rejects-steady-run:
	$(call rejects,virus_steady_run,VIRUS FAIL 8 of 8 lanes missed a state change,$(CHECK_TOOLS) scripts/virus_report \
	    --test sustained --work $(CHECKS)/cases/virus_steady_run)

# In CI the cases wait for the top's layout, which writes the final netlist that the BIST case reads.
$(call ci_after,check-cases,$(call layout_stage,clu_top)-clu_top)

# RESET SKEW
# The reset_skew run under its wrapper, which forces one unit's reset early or late around each
# core reset and watches every SRAM port. It passes on BENCH PASS and RESET SKEW PASS with no
# failure line.
SKEW := $(CHECKS)/reset_skew
SKEW_SRAMS := RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SKEW_MODELS = tb/cell_models.sv $(foreach name,$(SKEW_SRAMS),$(PDK_ROOT)/$(KIT)/libs.ref/sg13g2_sram/verilog/$(name).v)
bench_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["bench"]["files"]))')

.PHONY: reset-skew
reset-skew:
	@rm -rf $(SKEW)
	@mkdir -p $(SKEW)
	ls $(SKEW_MODELS) > /dev/null
	$(SKEW_BUILD) --top-module reset_skew_tb --Mdir $(SKEW)/obj -Itb $(SKEW_MODELS) $(call json_files,design.json) \
	    $(call bench_files,design.json) tb/reset_skew_tb.sv > $(SKEW)/build.log 2>&1 || { tail -n 30 $(SKEW)/build.log; exit 1; }
	@timeout 600 $(SKEW)/obj/Vreset_skew_tb +test=reset_skew > $(SKEW)/run.log 2>&1; status=$$?; \
	grep -E '^(RESET SKEW|BENCH)|FAIL' $(SKEW)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(SKEW)/run.log || ! grep -q '^RESET SKEW PASS' $(SKEW)/run.log \
	    || grep -q 'FAIL' $(SKEW)/run.log; then \
	    echo "reset-skew: failed (exit $$status, log $(SKEW)/run.log)"; exit 1; \
	fi

# WIDE-METAL SPACE
# The kit's rule on space beside wide TopMetal2, which its own deck cannot see, on the top's final
# GDS, which holds the partitions' too (scripts/wide_space_check).
.PHONY: wide-space wide-space-rejects-wide-rails
wide-space: $(clu_top_gds)
	python3 scripts/wide_space_check $(clu_top_gds) --top clu_top

# The case's groups a and f break the rule, and the others stand at or just past its edges.
check-cases: wide-space-rejects-wide-rails
wide-space-rejects-wide-rails:
	@mkdir -p $(CHECKS)/cases
	python3 tests/cases/wide_space/make_case.py $(CHECKS)/cases/wide_space.gds
	$(call rejects,wide_space,WIDE SPACE FAIL TM2.bR: 2 markers,python3 scripts/wide_space_check \
	    $(CHECKS)/cases/wide_space.gds --top case)
	@grep -q 'marker at (100.00, 6.50) ' $(CHECKS)/cases/wide_space.log \
	    && grep -q 'marker at (1122.45, 30.00) ' $(CHECKS)/cases/wide_space.log \
	    || { echo "$@: the markers are not those of groups a and f"; exit 1; }

# IR MAPS
# Drop maps of the top and of each partition copy at its own virus activity, which the power check
# writes for the final netlists (make power POWER_STAGE=6_final).
IR_MAPS_PART ?= $(clu_part_results)
IR_MAPS_TOP ?= $(clu_top_results)
IR_MAPS_PART_LIB ?= build/clu_part/views/clu_part_typ_1p20V_25C.lib
IR_MAPS_ACTIVITY ?= $(CHECKS)/power/virus_pins.saif
ir_maps = $(CHECK_TOOLS) scripts/ir_maps --work $(1) --images $(2) --activity $(3) \
    --part-odb $(IR_MAPS_PART)/6_final.odb --part-spef $(IR_MAPS_PART)/6_final.spef --part-lib $(IR_MAPS_PART_LIB) \
    --top-odb $(IR_MAPS_TOP)/6_final.odb --top-spef $(IR_MAPS_TOP)/6_final.spef

ir-maps:
	$(call ir_maps,$(CHECKS)/ir_maps,doc/images/ir,$(IR_MAPS_ACTIVITY))

ir-maps-rejects-missing-activity:
	$(call rejects,ir_maps_missing_activity,missing virus activity,$(call ir_maps,$(CHECKS)/cases/ir_maps_missing_activity,\
	    $(CHECKS)/cases/ir_maps_missing_activity,$(CHECKS)/cases/ir_maps_missing_activity/virus_pins.saif))
