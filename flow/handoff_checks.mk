# HAND-OFF CHECKS
# The abstract and the test descriptions are checked once they are written, against the final
# layout, the interface specification and the bench, and make handoff fails when one fails. The
# scan description is checked by the scan shift simulation, which reads it.
.PHONY: handoff-lef-check handoff-bist-check
handoff: handoff-lef-check handoff-bist-check scanshift

scanshift: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_scan.txt

# Runs check $(1) with log $(2), prints its verdict lines and fails with it.
define run_handoff_check
	@mkdir -p $(HANDOFF_LOG_DIR)
	@$(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL) |check:' $(2) || tail -20 $(2); exit $$status
endef

# ABSTRACT
handoff-lef-check: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).gds $(FLOW_DIR)/final.odb scripts/check_lef.py
	$(call run_handoff_check,python3 scripts/check_lef.py $(HANDOFF_DIR)/$(TOP).lef $(FLOW_DIR)/final.def \
	  $(HANDOFF_DIR)/$(TOP).gds,$(HANDOFF_LOG_DIR)/check_lef.log)

# MEMORY TEST
handoff-bist-check: $(HANDOFF_DIR)/$(TOP)_bist.txt $(FLOW_DIR)/final.odb scripts/check_bist.tcl
	$(call run_handoff_check,tclsh scripts/check_bist.tcl $(HANDOFF_DIR)/$(TOP)_bist.txt $(FLOW_DIR)/final.def,\
	  $(HANDOFF_LOG_DIR)/check_bist.log)
