# HAND-OFF VIEWS
# Every view comes from the release's final layout, each in a session of its own, and goes to
# build/handoff. A view is written again when the release changes, since the key of the release is
# rewritten then.
HANDOFF_DIR := build/handoff
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/logs
HANDOFF_RELEASE := $(HANDOFF_DIR)/release.key
HANDOFF_LAYOUT := $(FINAL_DIR)/final.odb $(HANDOFF_RELEASE)
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift bist
HANDOFF_SCRIPTS := flow/handoff.tcl $(SETTINGS)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP), .lef .v .gds .spef \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc) _scan.txt _bist.txt)

HANDOFF_CHECKS := $(HANDOFF_CORNERS:%=$(HANDOFF_LOG_DIR)/check_model_%.passed) \
  $(HANDOFF_MODES:%=$(HANDOFF_LOG_DIR)/check_sdc_%.passed)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

# Writes view $(1) into $@, with the further settings $(2). A session that fails leaves no view.
define run_handoff
	@mkdir -p $(HANDOFF_LOG_DIR)
	@rm -f $@
	$(2) LAYOUT_DB=$(FINAL_DIR)/final.odb LAYOUT_SPEF=$(FINAL_SPEF) HANDOFF_VIEW=$(1) HANDOFF_OUTPUT=$@ /usr/bin/time -f "$(@F): %e s, %M kB" -o $(HANDOFF_LOG_DIR)/$(@F).time \
	  $(LAYOUT) flow/handoff.tcl > $(HANDOFF_LOG_DIR)/$(@F).log 2>&1 && test -s $@ \
	  || { tail -20 $(HANDOFF_LOG_DIR)/$(@F).log; rm -f $@; exit 1; }
	@cat $(HANDOFF_LOG_DIR)/$(@F).time
endef

$(HANDOFF_RELEASE): FORCE
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; echo "release $(RELEASE) from $(FINAL_DIR)" > $$tmp \
	  && if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi

# ABSTRACT
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)
	$(call run_handoff,lef)

# TIMING MODELS
# The models take the functional constraints without set_driving_cell, since a model counts the
# clock port's driving cell into every arc. The copy is made here, so that no second set of
# constraints is kept.
$(HANDOFF_DIR)/model/func.sdc: constraints/func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/common.sdc > $(@D)/common.sdc
	sed 's|^source constraints/common.sdc$$|source $(@D)/common.sdc|' constraints/func.sdc > $@
	grep -q '^source $(@D)/common.sdc$$' $@
	! grep -q set_driving_cell $@ $(@D)/common.sdc

# The router's own settings for the model session stand in the hook that the make include of the
# programs names (LAYOUT_MODEL_HOOK).
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_LAYOUT) $(FINAL_SPEF) $(HANDOFF_DIR)/model/func.sdc $(HANDOFF_SCRIPTS) $(LAYOUT_MODEL_HOOK)
	$(call run_handoff,model,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/model/func.sdc HANDOFF_HOOK=$(LAYOUT_MODEL_HOOK))

# CONSTRAINTS
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_LAYOUT) $(FINAL_SPEF) constraints/%.sdc constraints/common.sdc $(HANDOFF_SCRIPTS)
	$(call run_handoff,sdc,HANDOFF_MODE=$*)

# TEST DESCRIPTIONS
$(HANDOFF_DIR)/$(TOP)_scan.txt: $(HANDOFF_LAYOUT) flow/handoff_scan.tcl $(HANDOFF_SCRIPTS)
	$(call run_handoff,scan)

$(HANDOFF_DIR)/$(TOP)_bist.txt: $(HANDOFF_LAYOUT) flow/handoff_bist.tcl $(HANDOFF_SCRIPTS)
	$(call run_handoff,bist)

# COPIES
# The netlist, GDS and extracted wires of the final layout are handed off as they were written.
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_LAYOUT) $(FINAL_DIR)/final.v
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/final.v $@

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_DIR)/final.gds $(HANDOFF_RELEASE)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_LAYOUT) $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $(FINAL_SPEF) $@

# CHECKS
# The views are timed as a chip would read them, by the open timer, each check in sessions of its
# own, after every view it reads is written. A check leaves its mark only when it passes.
HANDOFF_TIMER := sta -no_init -no_splash -exit
HANDOFF_CHECK_THREADS := 4

# Each timing model against the flat block at its corner, port by port.
$(HANDOFF_LOG_DIR)/check_model_%.passed: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef \
  constraints/func.sdc constraints/common.sdc scripts/check_model.tcl $(SETTINGS)
	@mkdir -p $(@D)
	@rm -f $@
	MODEL_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) MODEL_WORK_DIR=$(HANDOFF_DIR)/check/model_$* MODEL_THREADS=$(HANDOFF_CHECK_THREADS) \
	  $(HANDOFF_TIMER) scripts/check_model.tcl > $(@D)/check_model_$*.log 2>&1 \
	  || { grep -v '^note' $(@D)/check_model_$*.log | tail -30; exit 1; }
	@grep '^\(PASS\|FAIL\) ' $(@D)/check_model_$*.log
	@touch $@

# Each mode's constraints on the handed-off netlist and parasitics, at both corners.
$(HANDOFF_LOG_DIR)/check_sdc_%.passed: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef \
  scripts/check_handoff_sdc.tcl $(SETTINGS)
	@mkdir -p $(@D)
	@rm -f $@
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "SDC_MODE=$* SDC_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_TIMER) scripts/check_handoff_sdc.tcl"; \
	  SDC_MODE=$* SDC_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_TIMER) -threads $(HANDOFF_CHECK_THREADS) \
	    scripts/check_handoff_sdc.tcl > $(@D)/check_sdc_$*_$$corner.log 2>&1 \
	    || { grep -v 'Warning 1212' $(@D)/check_sdc_$*_$$corner.log | tail -20; exit 1; }; \
	  grep '^\(PASS\|FAIL\) ' $(@D)/check_sdc_$*_$$corner.log; \
	done
	@touch $@
