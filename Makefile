include tools/tools.mk
-include model/model.mk
-include tb/bench.mk

TOP := lanyard_ntb

# Each release has its own outline file (flow/outline_*.tcl) and sign-off part (signoff/outline_*.toml).
# Release 1.1's is the default; make OUTLINE=1.0 builds release 1.0's outline again.
OUTLINE ?= 1.1
export OUTLINE
SETTINGS := flow/settings.tcl flow/outline_$(OUTLINE).tcl
# Release 1.3 is built from rtl/ and tb/ as they stand. Release 1.5, the default, is a layout of
# its own, built by the same flow from copies of design.json, rtl/ and tb/ with the RTL and test
# patches of releases 1.4 and 1.5 applied (patches/). Release 1.4's metal-only change (eco/) is
# built at its own commit.
RELEASE ?= 1.5
export RELEASE
ifeq ($(filter 1.3 1.5,$(RELEASE)),)
$(error RELEASE is 1.3 or 1.5, not $(RELEASE))
endif
# The sign-off command takes the outline and the release as variables of its configuration.
SIGNOFF_VARS := -D outline=$(OUTLINE) -D release=$(RELEASE)
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
LOG_DIR := $(FLOW_DIR)/logs

SRC_DIR := build/src
SRC_PATCHES := patches/release_1.4.patch patches/release_1.5.patch
SRC_SOURCES := design.json $(sort $(shell find rtl tb -type f))
ifeq ($(RELEASE),1.5)
RELEASE_DESIGN := patches/design_1.5.json
RELEASE_SRC := $(SRC_DIR)/
else
RELEASE_DESIGN := design.json
RELEASE_SRC :=
endif
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_DESIGN)"))["files"]))')
FLOW_CONSTRAINTS := constraints/flow.sdc constraints/common.sdc constraints/macro_margin.sdc
MODE_CONSTRAINTS := $(foreach mode,func bist shift,constraints/$(mode).sdc)
FLOW_SCRIPTS := $(SETTINGS) flow/report.tcl flow/timing.tcl
PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# The release's final layout, sources and synthesis, which the hand-off, the own checks and the
# equivalence check read.
FINAL_DIR := $(FLOW_DIR)
FINAL_SPEF := $(FLOW_DIR)/6_eco.spef
RELEASE_RTL := $(patsubst $(RELEASE_SRC)%,%,$(RTL_FILES))
RELEASE_SYNTH_DIR := $(SYNTH_DIR)
RELEASE_RTL_FILES := $(addprefix $(RELEASE_SRC),$(RELEASE_RTL))

include flow/handoff.mk
include flow/handoff_checks.mk

.DEFAULT_GOAL := flow
.PHONY: synth floorplan scan pdn place cts route eco finish gds flow picture early signoff spec-reading whole-power clean FORCE
.PHONY: fill-paths release-sources release-bench release-finish

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/5_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/6_eco.odb
finish: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
gds: $(FLOW_DIR)/final.gds
picture: $(FLOW_DIR)/5_place.png
flow: finish picture

# STAGE KEYS
# A stage runs again when the content of an input changes, never for a date alone: its key holds
# the program versions and the hashes of its inputs, and is rewritten only when these differ.
# Several makes may check the same key at once (the checks of CI run side by side), so each writes
# its own temporary file and renames it in one step.
define write_key
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; { echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $$tmp \
	  && if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi
endef

# Each stage starts clean, keeps its log, and records its run time and peak memory, also in the run
# log that keeps every run. A stage that fails leaves no database, so the next make runs it again.
define run_stage
	@mkdir -p $(LOG_DIR)
	@rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def
	/usr/bin/time -f "$(1): %e s, %M kB" -o $(LOG_DIR)/$(1).time $(LAYOUT) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(1).log; rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def; \
	       echo "$$(date '+%F %T') failed $$(cat $(LOG_DIR)/$(1).time)" >> $(LOG_DIR)/runs.txt; exit 1; }
	@cat $(LOG_DIR)/$(1).time
	@echo "$$(date '+%F %T') $$(cat $(LOG_DIR)/$(1).time)" >> $(LOG_DIR)/runs.txt
endef

# SYNTHESIS
# Synthesizes RTL files $(2) into $@, with its reports in folder $(1).
define run_synthesis
	@rm -f $@
	/usr/bin/time -f "synthesis: %e s, %M kB" -o $(1)/synth.time $(SYNTH) $@ $(1) $(2) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@cat $(1)/synth.time $(1)/threshold.txt
endef

$(SYNTH_DIR)/synth.key: $(RELEASE_DESIGN) $(RTL_FILES) tools/synth.tcl $(FLOW_CONSTRAINTS) FORCE
	$(write_key)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.key
	$(call run_synthesis,$(SYNTH_DIR),$(RTL_FILES))

# LAYOUT
$(FLOW_DIR)/2_floorplan.key: $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl $(SETTINGS) $(FLOW_CONSTRAINTS) FORCE
	$(write_key)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.key
	$(call run_stage,2_floorplan,floorplan)

$(FLOW_DIR)/3_scan.key: $(FLOW_DIR)/2_floorplan.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(write_key)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.key
	$(call run_stage,3_scan,scan_swap)

$(FLOW_DIR)/4_pdn.key: $(FLOW_DIR)/3_scan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(write_key)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.key
	$(call run_stage,4_pdn,pdn)

$(FLOW_DIR)/5_place.key: $(FLOW_DIR)/4_pdn.odb flow/place.tcl flow/report.tcl $(SETTINGS) $(FLOW_CONSTRAINTS) FORCE
	$(write_key)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/5_place.key
	$(call run_stage,5_place,place)

$(FLOW_DIR)/5_cts.key: $(FLOW_DIR)/5_place.odb flow/cts.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(MODE_CONSTRAINTS) FORCE
	$(write_key)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.key
	$(call run_stage,5_cts,cts)

$(FLOW_DIR)/6_route.key: $(FLOW_DIR)/5_cts.odb flow/route.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(MODE_CONSTRAINTS) signoff/pending FORCE
	$(write_key)

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/6_route.key
	$(call run_stage,6_route,route)

$(FLOW_DIR)/6_eco.key: $(FLOW_DIR)/6_route.odb flow/eco.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(MODE_CONSTRAINTS) signoff/pending FORCE
	$(write_key)

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/6_eco.key
	$(call run_stage,6_eco,eco)

$(FLOW_DIR)/final.key: $(FLOW_DIR)/6_eco.odb flow/finish.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(MODE_CONSTRAINTS) signoff/pending FORCE
	$(write_key)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.key
	$(call run_stage,final,finish)

# GDS
# KLayout streams the final DEF with the cells' layouts. The kit ships no layout for the SRAM
# macros, so they stay empty cells, which the merge is told to allow. The tech file gives the LEF
# paths from the DEF's folder, so each layout folder has its own.
$(FLOW_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(@D)

$(FLOW_DIR)/final.gds: %/final.gds: %/final.odb %/klayout.lyt
	@rm -f $@
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "gds: %e s, %M kB" -o $*/logs/gds.time \
	  klayout -zz -rd design_name=$(TOP) -rd in_def=$*/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$*/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $*/logs/gds.log 2>&1 || { tail -20 $*/logs/gds.log; rm -f $@; exit 1; }
	@cat $*/logs/gds.time
	@echo "$$(date '+%F %T') $$(cat $*/logs/gds.time)" >> $*/logs/runs.txt

# PICTURES
$(FLOW_DIR)/5_place.png: $(FLOW_DIR)/5_place.odb flow/picture.tcl
	LAYOUT_DEF=$(FLOW_DIR)/5_place.def LAYOUT_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

$(FLOW_DIR)/final.png: %/final.png: %/final.odb flow/picture.tcl
	LAYOUT_DEF=$*/final.def LAYOUT_PICTURE=$@ $(PICTURE) flow/picture.tcl > $*/logs/final_picture.log 2>&1

# RELEASE SOURCES
# Copies of design.json, rtl/ and tb/ with the patches applied in order, made again whenever a
# patch or a source changes. The repository's own sources stay release 1.3's, and its locked bench
# still runs on them. The key lies beside the copies' folder, which the recipe empties, so that a
# later make finds the copies up to date and steps that run side by side never make them again.
SRC_KEY := build/src.key

$(SRC_KEY): $(SRC_SOURCES) $(SRC_PATCHES) FORCE
	$(write_key)

$(SRC_DIR)/design.json: $(SRC_KEY)
	rm -rf $(SRC_DIR)
	mkdir -p $(SRC_DIR)
	cp -R design.json rtl tb $(SRC_DIR)/
	@for patch in $(SRC_PATCHES); do \
	  (cd $(SRC_DIR) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -i $(CURDIR)/$$patch) \
	    || { rm -rf $(CURDIR)/$(SRC_DIR); echo "$$patch does not apply to the sources"; exit 1; }; \
	done
	touch $@

ifeq ($(RELEASE),1.5)
$(filter-out $(SRC_DIR)/design.json,$(RTL_FILES)): $(SRC_DIR)/design.json ;

release-sources: $(SRC_DIR)/design.json

# The bench of the release is the patched copy of tb/, run in the copies' folder, so that every
# path of its make file reads the copies. Its build and logs stay outside them.
release-bench: $(SRC_DIR)/design.json
	$(MAKE) -C $(SRC_DIR) -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/build/release_bench
else
release-sources:
release-bench: bench
endif

# The fill's condition into the cache memory wrappers' registers, which the macro slack check
# does not time, on the release's final layout.
fill-paths: release-finish
	LAYOUT_DB=$(FINAL_DIR)/final.odb LAYOUT_SPEF=$(FINAL_SPEF) $(LAYOUT) scripts/fill_paths.tcl 2>&1 | grep '^fill paths'

# THE RELEASE
# What the hand-off, the own checks and the equivalence check of the release need built.
release-finish: finish

# The early sign-off check of the constraints and taps, on the placed layout.
early: $(FLOW_DIR)/5_place.odb
	signoff run signoff/$(TOP).toml $(SIGNOFF_VARS) --early $(FLOW_DIR)/5_place.def

# SIGN-OFF
# Every result again from the committed files: synthesis to GDS, the hand-off views, the sign-off
# command on the whole design and the project's own checks. RECORD=1 renews runs/signoff.csv. A
# failed hand-off check fails the run but does not stop the sign-off command and the own checks.
SIGNOFF_JOBS := 8

SIGNOFF_CLEAN := $(SYNTH_DIR) $(FLOW_DIR) $(HANDOFF_DIR) $(SRC_DIR)

signoff:
	rm -rf $(SIGNOFF_CLEAN)
	$(MAKE) flow
	status=0; \
	$(MAKE) -k handoff || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) || status=1; \
	bash scripts/own_checks.sh || status=1; \
	exit $$status

# The drop under the specification-only reading of macro power: the sign-off power and drop checks
# again, in a folder of their own, with macro views that give no power of their own, so that each
# macro counts only its specification figure. The signed-off drop is the other, higher reading.
SPEC_VIEWS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram_256x128.lib fakeregfile_128x64.lib)

spec-reading:
	python3 scripts/spec_power_views.py build/spec_views $(SPEC_VIEWS)
	signoff run signoff/$(TOP).toml $(SIGNOFF_VARS) -D macro_views=build/spec_views --only power,ir -j 4 --out build/spec_reading

# The power over the whole workload, from its start to its end, in a folder of its own: the
# sign-off power check again with no window (signoff/power_window_whole.toml). The signed-off
# power and drop are the miss burst's. scripts/power_groups.py gives the instance table by group
# and each memory's enabled and clocked shares from either folder.
whole-power:
	signoff run signoff/$(TOP).toml $(SIGNOFF_VARS) -D power_window=whole --only power -j 4 --out build/whole_power
	python3 scripts/power_groups.py build/whole_power

# Further draws of the sampled DRC windows, a folder each, and the share of the die that they reach
# together. The draw favours windows with more signal wires, so the sparse rows are reached least.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
DRC_DRAWS_DIR := build/drc_draws
.PHONY: drc-draws drc-draws-fault

drc-draws:
	@mkdir -p $(DRC_DRAWS_DIR)
	status=0; \
	for seed in $(DRC_SEEDS); do \
	  /usr/bin/time -f "drc draw $$seed: %e s, %M kB" -o $(DRC_DRAWS_DIR)/$$seed.time \
	    signoff run signoff/$(TOP).toml $(SIGNOFF_VARS) --only drc --seed $$seed -j 4 --out $(DRC_DRAWS_DIR)/$$seed || status=1; \
	  cat $(DRC_DRAWS_DIR)/$$seed.time; \
	done; \
	python3 scripts/drc_draws.py $(addprefix $(DRC_DRAWS_DIR)/,$(DRC_SEEDS)) || status=1; \
	exit $$status

# The summary must fail on each bad draw of tests/cases: a failed drc check, a broken marker line
# and a missing window file.
DRC_DRAWS_FAULTS := failed:'drc fail' broken_line:'unreadable marker line' missing_window:'no window file'

drc-draws-fault:
	@mkdir -p build/drc_draws_fault
	@for fault in $(DRC_DRAWS_FAULTS); do \
	  name=$${fault%%:*}; says=$${fault#*:}; log=build/drc_draws_fault/$$name.log; \
	  python3 scripts/drc_draws.py tests/cases/drc_draw_$$name > $$log; status=$$?; \
	  cat $$log; echo "exit code $$status"; \
	  test $$status -eq 1 && grep -q "$$says" $$log || { echo "$$name: not failed as expected"; exit 1; }; \
	done

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(SRC_DIR)
