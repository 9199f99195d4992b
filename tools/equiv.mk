# EQUIVALENCE
# eqcheck proves the netlist of the release's final layout equal to its RTL, with the stages of its
# synthesis as hints. It refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the real folder of EQUIV_DIR and reads its inputs from in/ below it.
EQUIV_PROGRAM := eqcheck
EQUIV_DIR := build/equiv
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The libraries of synthesis, slow corner, all three thresholds and the macros.
EQUIV_LIBS = $(realpath \
  $(foreach vt,RVT LVT SLVT, \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(EQUIV_LIB_DIR)/$(macro).lib))
EQUIV_COMMA := ,
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_LIB_LIST = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

# Runs job $(1) in the real working folder, with its results in $(2); passes on exit code $(3) alone.
define run_equiv
	cd "$$(realpath $(EQUIV_DIR))" || exit 2; \
	/usr/bin/time -f "$(1): %e s, %M kB" -o $(2)/time.txt \
	  $(EQUIV_PROGRAM) --config $(1).yaml > $(2)/eqcheck.out 2>&1; \
	status=$$?; \
	grep -h 'Verdict' $(2)/eqcheck.out; \
	cat $(2)/time.txt; \
	test $$status -eq $(3)
endef

.PHONY: netlist equiv equiv-fault

netlist: place
	LAYOUT_DB=$(FLOW_DIR)/5_place.odb NETLIST=$(FLOW_DIR)/5_place.v \
	  $(LAYOUT) tools/netlist.tcl > $(LOG_DIR)/netlist.log 2>&1 || { tail -20 $(LOG_DIR)/netlist.log; exit 1; }

equiv: release-finish
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	@mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	$(SYNTH_PROGRAM) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads 8 \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RELEASE_RTL_FILES) \
	  > $(EQUIV_DIR)/out/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/out/reference.log; exit 1; }
	LAYOUT_DB=$(FINAL_DIR)/final.odb NETLIST=$(EQUIV_DIR)/out/final.v EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v \
	  $(LAYOUT) tools/netlist.tcl > $(EQUIV_DIR)/out/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/out/netlist.log; exit 1; }
	cp -R $(RELEASE_SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ cat tools/equiv.yaml; echo "liberty_files: [$(EQUIV_LIB_LIST)]"; } > $(EQUIV_DIR)/equiv.yaml
	$(call run_equiv,equiv,out,0)

# One AND gate of the netlist turned into an OR must be found: only exit 1 passes here.
equiv-fault: equiv
	@rm -rf $(EQUIV_DIR)/fault
	@mkdir -p $(EQUIV_DIR)/fault
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_DIR)/in/netlist.v > $(EQUIV_DIR)/in/fault.v
	! cmp -s $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/fault.v
	sed 's#in/netlist.v#in/fault.v#; s#out/#fault/#' $(EQUIV_DIR)/equiv.yaml > $(EQUIV_DIR)/fault.yaml
	$(call run_equiv,fault,fault,1)
