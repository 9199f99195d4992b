# HAND-OFF CHECKS
# The abstract and the test descriptions are checked once they are written, against the release's
# final layout, the interface specification and the bench, and make handoff fails when one fails.
# The scan description is checked by the scan shift simulation, which reads it.
.PHONY: handoff-lef-check handoff-bist-check handoff-pin-map-check pin-map handoff-feed-points-check feed-points
.PHONY: handoff-spare-inventory-check spare-inventory
handoff: handoff-lef-check handoff-bist-check handoff-pin-map-check handoff-feed-points-check scanshift

scanshift: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_scan.txt

# Runs check $(1) with log $(2), prints its verdict lines and fails with it.
define run_handoff_check
	@mkdir -p $(HANDOFF_LOG_DIR)
	@$(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL) |check:' $(2) || tail -20 $(2); exit $$status
endef

# ABSTRACT
handoff-lef-check: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_LAYOUT) scripts/check_lef.py
	$(call run_handoff_check,python3 scripts/check_lef.py $(HANDOFF_DIR)/$(TOP).lef $(FINAL_DIR)/final.def \
	  $(HANDOFF_DIR)/$(TOP).gds,$(HANDOFF_LOG_DIR)/check_lef.log)

# MEMORY TEST
handoff-bist-check: $(HANDOFF_DIR)/$(TOP)_bist.txt $(HANDOFF_LAYOUT) scripts/check_bist.tcl
	$(call run_handoff_check,tclsh scripts/check_bist.tcl $(HANDOFF_DIR)/$(TOP)_bist.txt $(FINAL_DIR)/final.def,\
	  $(HANDOFF_LOG_DIR)/check_bist.log)

# PIN MAP
# The integration notes include the pin map, a generated file; make pin-map writes it again from
# the final layout, and make handoff fails while the committed map differs from the layout's.
$(HANDOFF_DIR)/pin_map.rst: $(HANDOFF_LAYOUT) scripts/pin_map.py
	python3 scripts/pin_map.py $(FINAL_DIR)/final.def $@

pin-map: $(HANDOFF_DIR)/pin_map.rst
	cp $< doc/pin_map.rst

handoff-pin-map-check: $(HANDOFF_DIR)/pin_map.rst
	@if cmp -s $< doc/pin_map.rst; then echo "PASS pin_map: doc/pin_map.rst is the final layout's"; \
	else diff $< doc/pin_map.rst | head -10; echo "FAIL pin_map: doc/pin_map.rst differs from the final layout's, run make pin-map"; exit 1; fi

# FEED POINTS
# The release's part of the sign-off configuration holds the chip grid's feed points, a generated
# file; make feed-points writes it again from the final layout, and make handoff fails while the
# committed points differ from the layout's.
FEED_POINTS := signoff/feed_points_$(OUTLINE).toml

$(HANDOFF_DIR)/feed_points.toml: $(HANDOFF_LAYOUT) scripts/power_sources.tcl $(SETTINGS)
	@mkdir -p $(@D)
	LAYOUT_DEF=$(FINAL_DIR)/final.def SOURCES_TOML=$@ openroad -exit -no_init -no_splash scripts/power_sources.tcl

feed-points: $(HANDOFF_DIR)/feed_points.toml
	cp $< $(FEED_POINTS)

handoff-feed-points-check: $(HANDOFF_DIR)/feed_points.toml
	@if cmp -s $< $(FEED_POINTS); then echo "PASS feed_points: $(FEED_POINTS) is the final layout's"; \
	else diff $< $(FEED_POINTS) | head -10; echo "FAIL feed_points: $(FEED_POINTS) differs from the final layout's, run make feed-points"; exit 1; fi

# SPARE CELLS
# The integration notes include the spare inventory of each release, a generated file; make
# spare-inventory writes the release's again from its final layout, and make handoff fails while
# the committed inventory differs from the layout's.
SPARE_INVENTORY := doc/spare_inventory_$(RELEASE).rst
handoff: handoff-spare-inventory-check

$(HANDOFF_DIR)/spare_inventory.rst: $(HANDOFF_LAYOUT) scripts/spare_inventory.tcl flow/report.tcl $(SETTINGS)
	@mkdir -p $(HANDOFF_LOG_DIR)
	LAYOUT_DB=$(FINAL_DIR)/final.odb SPARE_INVENTORY=$@ $(LAYOUT) scripts/spare_inventory.tcl > $(HANDOFF_LOG_DIR)/spare_inventory.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOG_DIR)/spare_inventory.log; rm -f $@; exit 1; }
	@grep '^spare inventory' $(HANDOFF_LOG_DIR)/spare_inventory.log

spare-inventory: $(HANDOFF_DIR)/spare_inventory.rst
	cp $< $(SPARE_INVENTORY)

handoff-spare-inventory-check: $(HANDOFF_DIR)/spare_inventory.rst
	@if cmp -s $< $(SPARE_INVENTORY); then echo "PASS spare_inventory: $(SPARE_INVENTORY) is the final layout's"; \
	else diff $< $(SPARE_INVENTORY) | head -10; echo "FAIL spare_inventory: $(SPARE_INVENTORY) differs from the final layout's, run make RELEASE=$(RELEASE) spare-inventory"; exit 1; fi
