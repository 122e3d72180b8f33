THREADS ?= 4
KIT := ihp-sg13g2
SIGNOFF_ARGS := -j $(THREADS)

include tools/flow.mk

.PHONY: all synth place early ci signoff signoff-lock signoff-part signoff-top floorplan-check views \
    views-clu_part clean FORCE
.DELETE_ON_ERROR:

all: views

# DESIGN DATA
json_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
json_resets = $(shell python3 -c 'import json; d = json.load(open("$(1)")); \
    print(" ".join(r["port"] for r in [d["reset"], *d.get("more_resets", [])]))')

# STAMPS
# A stamp holds a hash of a stage's inputs and is rewritten only when that hash changes, so a stage is
# redone when the content of its inputs changes and not when only their dates do.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LEVELS
# $(call level,NAME,JSON,FLOW_FOLDER,BLACK_BOXES,VIEWS)
# The flow starts from our netlist and SDC, copied into its results under the names of its own
# synthesis step, which -o then keeps from being redone.
define level
$(1)_json := $(2)
$(1)_sdc := flow/constraints/$(1).sdc
$(1)_config := $(3)/config.mk
$(1)_synth := build/$(1)/synth/$(1).v
$(1)_results := $(CURDIR)/build/$(1)/results/$(KIT)/$(1)/base
$(1)_placed := $$($(1)_results)/3_place.def
$(1)_flow = $(MAKE) --no-print-directory -C build/$(1) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(3)/config.mk $(ROUTER_VARS) \
    -o $$($(1)_results)/1_2_yosys.v -o $$($(1)_results)/1_2_yosys.sdc

build/$(1)/stamps/synth: FORCE
	$$(call stamp,$$($(1)_json) $$(call json_files,$$($(1)_json)) $$($(1)_sdc) tools/synth.tcl tools/flow.mk,\
	    $$(call json_files,$$($(1)_json)) $(4) $(SYNTHESIS_VERSION))

$$($(1)_synth): build/$(1)/stamps/synth
	rm -rf build/$(1)/synth
	mkdir -p build/$(1)/synth
	$$(call synthesize,$(1),build/$(1)/synth,$$($(1)_sdc),$$(call json_files,$$($(1)_json)),$(4),$$(call json_resets,$$($(1)_json)))

build/$(1)/stamps/place: $$($(1)_synth) $(5) FORCE
	$$(call stamp,$$($(1)_synth) $$($(1)_sdc) $$(sort $$(wildcard $(3)/* flow/common/*)) $(5) tools/flow.mk,$(ROUTER_VERSION))

$$($(1)_placed): build/$(1)/stamps/place
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects build/$(1)/views
	mkdir -p $$($(1)_results)
	cp $$($(1)_synth) $$($(1)_results)/1_2_yosys.v
	cp $$($(1)_sdc) $$($(1)_results)/1_2_yosys.sdc
	$$($(1)_flow) place

# Each later stage starts from the database of the one before, so it is redone exactly when an
# earlier stage was. The ECO stage writes the database that the final report reads, in place of
# the flow's own fill step, and the flow's run target hides a failing script, so the recipes test
# for their outputs. A level whose flow folder holds an eco.tcl runs that one instead of the
# shared ECO script.
$(1)_cts := $$($(1)_results)/4_cts.odb
$(1)_routed := $$($(1)_results)/5_route.odb
$(1)_eco := $$($(1)_results)/6_1_fill.odb
$(1)_final := $$($(1)_results)/6_final.def
$(1)_gds := $$($(1)_results)/6_final.gds

$$($(1)_cts): $$($(1)_placed)
	$$($(1)_flow) cts

$$($(1)_routed): $$($(1)_cts)
	$$($(1)_flow) route

$$($(1)_eco): $$($(1)_routed)
	rm -f $$@
	$$($(1)_flow) RUN_SCRIPT=$(CURDIR)/$(if $(wildcard $(3)/eco.tcl),$(3),flow/common)/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco run
	test -f $$@

$$($(1)_final): $$($(1)_eco)
	$$($(1)_flow) do-6_final.sdc do-6_report

$$($(1)_gds): $$($(1)_final)
	$$($(1)_flow) do-gds

.PHONY: synth-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) early-$(1)
synth-$(1): $$($(1)_synth)
place-$(1): $$($(1)_placed)
cts-$(1): $$($(1)_cts)
route-$(1): $$($(1)_routed)
eco-$(1): $$($(1)_eco)
final-$(1): $$($(1)_final)
gds-$(1): $$($(1)_gds)

# The early check reads the placed DEF where the level has a flow, else the synthesized netlist.
early-$(1): $$(if $$(wildcard $$($(1)_config)),$$($(1)_placed),$$($(1)_synth))
	signoff run signoff/$(1).toml --early $$< $(SIGNOFF_ARGS)
endef

# PARTITION VIEWS
# The top is placed against the routed partition's abstract and one timing view for each corner,
# each written in a session of its own. The netlist, wires and constraints go beside them.
PART_VIEWS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,build/clu_part/views/clu_part_$(corner).lib) \
    build/clu_part/views/clu_part.lef
PART_HANDOFF := $(foreach kind,v spef sdc gds,build/clu_part/views/clu_part.$(kind)) \
    $(foreach mode,func shift mbist,build/clu_part/views/clu_part_$(mode).sdc)

$(PART_VIEWS) $(PART_HANDOFF) &: $(CURDIR)/build/clu_part/results/$(KIT)/clu_part/base/6_final.def \
    $(CURDIR)/build/clu_part/results/$(KIT)/clu_part/base/6_final.gds
	rm -rf build/clu_part/views
	for corner in slow typ fast; do \
	    $(clu_part_flow) RUN_SCRIPT=$(CURDIR)/flow/part/abstract.tcl CORNER=$$corner \
	        RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
	for mode in func shift mbist; do \
	    $(clu_part_flow) RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl SIGNOFF_MODE=$$mode \
	        RUN_LOG_NAME_STEM=sdc_$$mode run || exit 1; \
	done
	cp $(clu_part_results)/6_final.v build/clu_part/views/clu_part.v
	cp $(clu_part_results)/6_final.spef build/clu_part/views/clu_part.spef
	cp $(clu_part_sdc) build/clu_part/views/clu_part.sdc
	cp $(clu_part_results)/6_final.gds build/clu_part/views/clu_part.gds
	ls $(PART_VIEWS) $(PART_HANDOFF) > /dev/null

$(eval $(call level,clu_part,designs/clu_part.json,flow/part,,))
$(eval $(call level,clu_top,design.json,flow/top,clu_part,$(PART_VIEWS)))

views-clu_part: $(PART_VIEWS) $(PART_HANDOFF)

# TOP VIEWS
# The top's hand-off views are written the same way, by the partition's script, each corner in a
# session of its own.
TOP_VIEWS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,build/clu_top/views/clu_top_$(corner).lib) \
    build/clu_top/views/clu_top.lef
TOP_HANDOFF := $(foreach kind,v spef sdc gds,build/clu_top/views/clu_top.$(kind)) \
    $(foreach mode,func shift mbist,build/clu_top/views/clu_top_$(mode).sdc)

$(TOP_VIEWS) $(TOP_HANDOFF) &: $(clu_top_final) $(clu_top_gds)
	rm -rf build/clu_top/views
	for corner in slow typ fast; do \
	    $(clu_top_flow) RUN_SCRIPT=$(CURDIR)/flow/part/abstract.tcl CORNER=$$corner \
	        CLU_VIEWS_DIR=$(CURDIR)/build/clu_top/views ABSTRACT_SOURCE=6_final \
	        RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
	for mode in func shift mbist; do \
	    $(clu_top_flow) RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl SIGNOFF_MODE=$$mode \
	        CLU_VIEWS_DIR=$(CURDIR)/build/clu_top/views RUN_LOG_NAME_STEM=sdc_$$mode run || exit 1; \
	done
	cp $(clu_top_results)/6_final.v build/clu_top/views/clu_top.v
	cp $(clu_top_results)/6_final.spef build/clu_top/views/clu_top.spef
	cp $(clu_top_sdc) build/clu_top/views/clu_top.sdc
	cp $(clu_top_gds) build/clu_top/views/clu_top.gds
	ls $(TOP_VIEWS) $(TOP_HANDOFF) > /dev/null

.PHONY: views-clu_top
views-clu_top: $(TOP_VIEWS) $(TOP_HANDOFF)

views: views-clu_part views-clu_top
synth: synth-clu_part synth-clu_top
place: $(foreach name,clu_part clu_top,$(if $(wildcard $($(name)_config)),place-$(name)))
early: early-clu_part early-clu_top

# SIGN-OFF
# signoff lock answers N/A and exits 0 where it finds no locked files, which must not pass here.
signoff-lock:
	@mkdir -p build
	signoff lock > build/signoff-lock.log 2>&1; status=$$?; cat build/signoff-lock.log; \
	test $$status -eq 0 && ! grep -q 'N/A' build/signoff-lock.log

design-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench $(SIGNOFF_ARGS)

floorplan-check: place
	python3 scripts/check_floorplan.py

# The partition's own run, which the top's hardened-block check reads.
signoff-part: $(clu_part_final) $(clu_part_gds)
	signoff run signoff/clu_part.toml $(SIGNOFF_ARGS) --out build/signoff/clu_part

# TOP
# The top's GDS takes in the routed partition's, so it is merged again when that one changes.
$(clu_top_gds): $(clu_part_gds)

signoff-top: $(clu_top_final) $(clu_top_gds)
	signoff run signoff/clu_top.toml $(SIGNOFF_ARGS) --out build/signoff/clu_top

# FULL SIGN-OFF
# Both levels are built to GDS and views, the partition's whole sign-off runs before the top's,
# and then every project check runs on the final netlists. Each step runs in a make of its own
# with its log in build/verdicts, so the later steps run after a failure too, and the run ends
# with one verdict line for each step. SIGNOFF_RECORD=--record records the figures, which a
# release then compares with.
SIGNOFF_RECORD ?=
SIGNOFF_STEPS := signoff-part signoff-top wide-space extraction-gap-clu_part extraction-gap-clu_top fourstate scan-shift bist-netlist clock-report flat-timing power virus-report \
    ir-maps
SIGNOFF_STAGES := FOURSTATE_STAGE=6_final SCAN_STAGE=6_final BIST_STAGE=6_final TIMING_STAGE=6_final \
    POWER_STAGE=6_final

signoff: views
	@rm -rf build/verdicts
	@mkdir -p build/verdicts
	@for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step $(SIGNOFF_STAGES) SIGNOFF_ARGS='$(SIGNOFF_ARGS) $(SIGNOFF_RECORD)' \
	        > build/verdicts/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	    echo "$$result $$(($$(date +%s) - start))" > build/verdicts/$$step.status; \
	    echo "$$result $$step after $$(($$(date +%s) - start)) s"; \
	done
	@echo; echo "Verdicts at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes'):"; \
	failed=0; for step in $(SIGNOFF_STEPS); do \
	    read result seconds < build/verdicts/$$step.status; \
	    verdict=$$(grep -h -E '^([A-Z]+ )*(PASS|FAIL|OPEN)( |$$)' build/verdicts/$$step.log | tail -n 1); \
	    printf '%-14s %s  %s\n' $$step $$result "$$verdict"; \
	    test $$result = PASS || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# RELEASE
# The release bars on each level, with nothing open. A release compares its figures with the
# record, so it follows make signoff SIGNOFF_RECORD=--record on the same layouts.
.PHONY: release
release:
	signoff run signoff/clu_part.toml --release $(SIGNOFF_ARGS) --out build/signoff/clu_part.release
	signoff run signoff/clu_top.toml --release $(SIGNOFF_ARGS) --out build/signoff/clu_top.release

# EQUIVALENCE
# The proof takes the last netlist that a level's flow has written. Stages before the final one are
# saved only as databases, so their netlist is written from the database. Scan is held off, and the
# scan outputs, which only the stitched netlist drives, are left out on both sides.
EQ_HOLD := scan_en=0
EQ_DROP := scan_out
eq_stage = $(firstword $(foreach stage,5_route 4_cts 3_place,$(if $(wildcard $($(1)_results)/$(stage).odb),$(stage))))
eq_source = $(if $(wildcard $($(1)_results)/6_final.v),6_final.v,$(if $(call eq_stage,$(1)),$(call eq_stage,$(1)).odb))

# $(call equivalence,LEVEL,BLACK_BOXES)
define equivalence
.PHONY: equivalence-netlist-$(1) equivalence-$(1)
equivalence-netlist-$(1):
	mkdir -p build/eq/$(1)
	rm -f build/eq/$(1)/netlist.v build/eq/$(1)/netlist.log
	test -n "$$(call eq_source,$(1))" || { echo "$(1): no placed or later layout in $$($(1)_results)"; exit 1; }
	$$(if $$(filter %.v,$$(call eq_source,$(1))),cp $$($(1)_results)/6_final.v build/eq/$(1)/netlist.v,\
	    NETLIST_ODB=$$($(1)_results)/$$(call eq_source,$(1)) NETLIST_OUT=build/eq/$(1)/netlist.v \
	    $$(subst {script},scripts/write_netlist.tcl,$$(CHECK_TIMER)) > build/eq/$(1)/netlist.log 2>&1)
	test -f build/eq/$(1)/netlist.v
	@echo "$(1): proving the netlist of $$(call eq_source,$(1))"

equivalence-$(1): equivalence-netlist-$(1)
	$$(call prove,$$($(1)_json),build/eq/$(1)/netlist.v,build/$(1)/synth/stages,build/eq/$(1)/proof,$(2),$$(EQ_HOLD),$$(EQ_DROP))
endef
$(eval $(call equivalence,clu_part,))
$(eval $(call equivalence,clu_top,clu_part))

# The proof must fail on a copy of the partition netlist whose cfg_ready driver is an inverter.
INVERTED := build/eq/inverted_port
equivalence-rejects-inverted-port: equivalence-netlist-clu_part
	rm -rf $(INVERTED)
	mkdir -p $(INVERTED)
	python3 tests/cases/equivalence_inverted_port/invert_port.py build/eq/clu_part/netlist.v $(INVERTED)/netlist.v cfg_ready
	@$(call prove,$(clu_part_json),$(INVERTED)/netlist.v,build/clu_part/synth/stages,$(INVERTED)/proof,,$(EQ_HOLD),$(EQ_DROP)) \
	    > $(INVERTED)/prove.log 2>&1; status=$$?; sed 's/^/| /' $(INVERTED)/prove.log; \
	if [ $$status -ne 1 ] || ! grep -q '^EQUIVALENCE FAIL clu_part: .*outputs differ:.* cfg_ready' $(INVERTED)/prove.log; then \
	    echo "$@: the proof did not reject the inverted cfg_ready (exit $$status)"; exit 1; \
	fi; \
	echo "$@: rejected as it must be"

# EXTRACTION GAP
# The worst endpoints of a level's final layout are timed with the ECO's last extraction and with
# sign-off's, which its whole run leaves in build/signoff/LEVEL, and the flow may read none of them
# better than sign-off by more than the ECO's margins.
eco_margin = $(shell sed -n 's/^export ECO_$(2)_MARGIN *?= *//p' $($(1)_config))
SIGNOFF_SPEF_slow := slow_1p08V_125C
SIGNOFF_SPEF_fast := fast_1p32V_m40C

define extraction_gap
.PHONY: extraction-gap-$(1)
extraction-gap-$(1):
	mkdir -p build/$(1)/gap
	$$($(1)_flow) RUN_SCRIPT=$(CURDIR)/scripts/extraction_gap.tcl RUN_LOG_NAME_STEM=gap_flow GAP_OUT=$(CURDIR)/build/$(1)/gap/flow.txt \
	    $$(foreach corner,slow fast,GAP_SPEF_$$(corner)=$(CURDIR)/build/$(1)/objects/$(KIT)/$(1)/base/6_0_eco_$$(corner).spef) run
	$$($(1)_flow) RUN_SCRIPT=$(CURDIR)/scripts/extraction_gap.tcl RUN_LOG_NAME_STEM=gap_signoff \
	    GAP_OUT=$(CURDIR)/build/$(1)/gap/signoff.txt \
	    $$(foreach corner,slow fast,GAP_SPEF_$$(corner)=$$(abspath $$(SIGNOFF_OUT))/$(1)/parasitics/$$(SIGNOFF_SPEF_$$(corner)).spef) run
	python3 scripts/extraction_gap build/$(1)/gap/signoff.txt build/$(1)/gap/flow.txt \
	    --setup-margin $$(call eco_margin,$(1),SETUP) --hold-margin $$(call eco_margin,$(1),HOLD)
endef
$(foreach level,clu_part clu_top,$(eval $(call extraction_gap,$(level))))

# A flow that reads paths better than sign-off by more than the margins must fail.
.PHONY: extraction-gap-rejects-optimistic-flow
check-cases: extraction-gap-rejects-optimistic-flow
extraction-gap-rejects-optimistic-flow:
	@python3 scripts/extraction_gap tests/cases/extraction_gap_optimistic/signoff.txt \
	    tests/cases/extraction_gap_optimistic/flow.txt --setup-margin 0.05 --hold-margin 0.02 \
	    > build/extraction_gap_case.log 2>&1; status=$$?; sed 's/^/| /' build/extraction_gap_case.log; \
	if [ $$status -ne 1 ] || ! grep -q '^EXTRACTION GAP FAIL setup' build/extraction_gap_case.log; then \
	    echo "$@: the comparison did not reject the optimistic extraction (exit $$status)"; exit 1; \
	fi; \
	echo "$@: rejected as it must be"

# LAYOUT CHECKS
# The flow's logs and reports of a level are held to its constraints, placement, grid, routing and
# slack. A routed level is checked after its final report, which times the extracted wires.
ROUTED := clu_part clu_top
PLACED :=
layout_stage = $(if $(filter $(1),$(ROUTED)),final,place)

define layout_check
.PHONY: layout-check-$(1)
layout-check-$(1):
	$$(if $$(filter $(1),$$(ROUTED)),NETLIST_ODB=$$($(1)_results)/6_final.odb \
	    $$(subst {script},scripts/unrouted_nets.tcl,$$(CHECK_TIMER)) > build/$(1)/unrouted_nets.txt 2>&1)
	python3 scripts/check_layout.py $(1) $$(if $$(filter $(1),$$(ROUTED)),--stage route --unrouted build/$(1)/unrouted_nets.txt,--stage place)
endef
$(foreach level,$(ROUTED) $(PLACED),$(eval $(call layout_check,$(level))))

# CONTINUOUS INTEGRATION
# Each step runs in a make of its own with its log in build/ci, and leaves its result there, so every
# step runs after a failure too. Steps that share a build folder are ordered below, and the others
# run side by side. A step's own make is serial, because the flow scripts' makefile loses stages
# when it shares the job slots (no rule for 2_1_floorplan.sdc).
CI_JOBS ?= 3
CHECKS_clu_top := lock,design,bench,mutants
CHECKS_clu_part := lock,design,bench

CI_STEPS := signoff-lock synth-clu_part function-clu_top synth-clu_top function-clu_part coverage-clu_top \
    check-cases floorplan-rejects reset-skew \
    $(call layout_stage,clu_part)-clu_part views-clu_part layout-check-clu_part early-clu_part \
    $(call layout_stage,clu_top)-clu_top layout-check-clu_top early-clu_top \
    wide-space floorplan-check equivalence-clu_part equivalence-clu_top equivalence-rejects-inverted-port

.PHONY: function-clu_top function-clu_part coverage-clu_top floorplan-rejects equivalence-rejects-inverted-port
function-clu_top function-clu_part: function-%:
	signoff run signoff/$*.toml --only $(CHECKS_$*) $(SIGNOFF_ARGS)

# A coverage run of its own folder, so that it can run beside the mutants
coverage-clu_top:
	signoff run signoff/clu_top.toml --only coverage $(SIGNOFF_ARGS) --out build/signoff/clu_top.coverage

floorplan-rejects:
	bash tests/check_floorplan_rejects.sh

# STEP ORDER
ci_after = $(foreach step,$(2),$(eval build/ci/$(1).status: | build/ci/$(step).status))
$(foreach level,$(ROUTED) $(PLACED),$(call ci_after,$(call layout_stage,$(level))-$(level),synth-$(level)))
$(foreach level,$(ROUTED) $(PLACED),$(foreach step,layout-check-$(level) early-$(level) equivalence-$(level),\
    $(call ci_after,$(step),$(call layout_stage,$(level))-$(level))))
$(call ci_after,views-clu_part,$(call layout_stage,clu_part)-clu_part)
$(call ci_after,$(call layout_stage,clu_top)-clu_top,views-clu_part)
$(call ci_after,wide-space,$(call layout_stage,clu_top)-clu_top)
$(call ci_after,floorplan-check,$(foreach level,$(ROUTED) $(PLACED),$(call layout_stage,$(level))-$(level)))
$(call ci_after,equivalence-rejects-inverted-port,equivalence-clu_part)

build/ci/%.status:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $* > build/ci/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $$(($$(date +%s) - start))" > $@; \
	echo "$$result $* after $$(($$(date +%s) - start)) s"

ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@-$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_STEPS:%=build/ci/%.status)
	@passed=0; failed=0; echo; \
	for step in $(CI_STEPS); do \
	    result=FAIL; seconds=-; \
	    if [ -f build/ci/$$step.status ]; then read result seconds < build/ci/$$step.status; fi; \
	    printf '%-32s %s %6s s\n' $$step $$result $$seconds; \
	    if [ $$result = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for step in $(CI_STEPS); do \
	    if ! grep -qs '^PASS' build/ci/$$step.status; then \
	        echo; echo "FAIL $$step (build/ci/$$step.log)"; tail -n 20 build/ci/$$step.log 2>/dev/null; \
	    fi; \
	done; \
	echo; echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/clu_part build/clu_top build/ci build/signoff

include scripts/checks.mk
