# SYNTHESIS
SYNTH_PROGRAM := gatesyn
SYNTH = $(SYNTH_PROGRAM) tools/synth.tcl

# LAYOUT
# The router takes OpenROAD's Tcl; each stage script runs in a session of its own.
LAYOUT_PROGRAM := laypnr
LAYOUT_THREADS := 8
LAYOUT = $(LAYOUT_PROGRAM) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
# The router's own settings for the session that writes a timing model (flow/handoff.tcl).
LAYOUT_MODEL_HOOK := tools/model_hook.tcl

# Versions go into the stage keys, so a new program reruns the stages it serves.
TOOL_VERSIONS := $(shell $(SYNTH_PROGRAM) --version 2>/dev/null | head -1) $(shell $(LAYOUT_PROGRAM) -version 2>/dev/null)

# JOINT INPUTS
# The router's two readings of gate inputs that carry one signal, on the release's final layout,
# at both corners (joint_inputs.tcl); joint_inputs.txt keeps the output of the last run.
.PHONY: joint-inputs
joint-inputs: release-finish
	@mkdir -p build/joint
	@for corner in SS FF; do \
	  JOINT_CORNER=$$corner LAYOUT_DB=$(FINAL_DIR)/final.odb LAYOUT_SPEF=$(FINAL_SPEF) \
	    $(LAYOUT) tools/joint_inputs.tcl > build/joint/$$corner.log 2>&1 \
	    || { tail -5 build/joint/$$corner.log; exit 1; }; \
	  grep '^joint' build/joint/$$corner.log; \
	done

include tools/equiv.mk
include tools/checks.mk

# PROGRAMS
# Each program that a step needs must be on the path before anything runs.
.PHONY: tools-present
tools-present:
	@for program in $(SYNTH_PROGRAM) $(LAYOUT_PROGRAM) $(EQUIV_PROGRAM) $(SIM_PROGRAM); do \
	  command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	done
