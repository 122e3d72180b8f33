# SYNTHESIS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)

# $(call synthesize,TOP,FOLDER,SDC,FILES,BLACK_BOXES,RESETS)
# The flow's mode is read from an empty SIGNOFF_MODE, so a value left in the caller's environment is cleared.
define synthesize
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_RESETS="$(6)" SYNTH_THREADS=$(THREADS) SIGNOFF_MODE= \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(2)/synth.log
endef

# PLACE AND ROUTE
ROUTER_EXE := $(or $(shell command -v laypnr),laypnr-is-missing)
ROUTER_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
ROUTER_VARS = OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS)

# SIMULATION
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)
SIMULATOR = poppy sim

# EQUIVALENCE
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
EQUIVALENCE = eqcheck

# $(call prove,DESIGN_JSON,NETLIST,STAGES,WORK,BLACK_BOXES,HELD_INPUTS,DROPPED_OUTPUTS)
# Prints one line EQUIVALENCE PASS or EQUIVALENCE FAIL with the level's name, and passes only on a proof.
prove = python3 tools/equivalence.py --design $(1) --netlist $(2) --stages $(3) --work $(4) \
    $(foreach box,$(5),--blackbox $(box)) $(foreach hold,$(6),--hold $(hold)) \
    $(foreach port,$(7),--drop-output $(port)) --threads $(THREADS)

# PROJECT CHECKS
# Command templates for the scripts of scripts/checks.mk, which fill in the fields in braces.
# -nospecify drops every cell delay, so the scripts give each flop output a delay of its own in
# their copy of the cell models, which keeps a deep clock branch from racing a shallow one.
CHECK_SIMULATE = poppy sim --threads $(THREADS) -nospecify +define+FUNCTIONAL -f {files} --top {top}
CHECK_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {begin_ps}
CHECK_STOP = -timeout {end_ps}
CHECK_TIMER = $(ROUTER_EXE) -no_init -no_splash -threads $(THREADS) -exit {script}

# The reset skew check builds the bench in the simulator's verilate mode, where a force on an
# instance's port acts on that instance alone. Three build jobs at most.
SKEW_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -j 3
