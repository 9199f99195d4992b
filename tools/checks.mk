# PROJECT CHECKS
# Two short four-state simulations in Poppy: no control output unknown after the resets, on the
# release's RTL (xcheck), and a shift through every scan chain of the hand-off netlist as its scan
# description gives them (scanshift). Each has a -fault target that runs it on a broken copy and
# passes only when the check fails there. Release 1.5's RTL and macro models are the patched
# copies (RELEASE_SRC).
SIM_PROGRAM := poppy
SIM_THREADS := 4
SIM = $(SIM_PROGRAM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 -nospecify

CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS = $(sort $(wildcard $(RELEASE_SRC)tb/models/*.sv))

# Runs testbench $(2) from file list $(1) with plusargs $(4), log $(3), and passes on exit code
# $(5) alone; the verdict lines and the run time are printed either way.
define run_sim
	/usr/bin/time -f "$(2): %e s, %M kB" -o $(3).time $(SIM) -f $(1) --top $(2) $(4) > $(3) 2>&1; \
	status=$$?; \
	grep -h -m 24 'PASS\|FAIL\|ERROR\|before the resets\|checked\|at the end\|^chain' $(3); \
	cat $(3).time; \
	echo "exit code $$status"; \
	test $$status -eq $(5)
endef

.PHONY: xcheck xcheck-fault scanshift scanshift-fault

# RESET CHECK
# The RTL, the macro models and the kit's models of the clock gate and the cells of the test
# clock mux, with every register unknown at the start.
XCHECK_DIR := build/xcheck
XCHECK_CELLS = $(addprefix $(CELL_MODEL_DIR)/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)

# Writes the file list of the reset check for RTL files $(1) into $(2).
define xcheck_files
	{ printf '%s\n' $(1) $(SIM_MODELS); printf -- '-v %s\n' $(XCHECK_CELLS); \
	  echo tests/cases/xcheck_tb.sv; } > $(2)
endef

xcheck: release-sources
	@rm -f $(XCHECK_DIR)/xcheck.log
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_files,$(RELEASE_RTL_FILES),$(XCHECK_DIR)/files.f)
	@$(call run_sim,$(XCHECK_DIR)/files.f,xcheck_tb,$(XCHECK_DIR)/xcheck.log,,0)
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# The reset of reg_ack is taken out of a copy of the RTL. The check must fail, on reg_ack.
xcheck-fault: release-sources
	@rm -rf $(XCHECK_DIR)/bad
	@mkdir -p $(XCHECK_DIR)/bad
	@cd $(or $(RELEASE_SRC),.) && cp --parents $(RELEASE_RTL) $(CURDIR)/$(XCHECK_DIR)/bad/
	sed -i "/if (rst) begin/,/end else/{/reg_ack <= 1'b0;/d}" $(XCHECK_DIR)/bad/rtl/ntb_reg_port.sv
	! cmp -s $(RELEASE_SRC)rtl/ntb_reg_port.sv $(XCHECK_DIR)/bad/rtl/ntb_reg_port.sv
	@$(call xcheck_files,$(addprefix $(XCHECK_DIR)/bad/,$(RELEASE_RTL)),$(XCHECK_DIR)/bad/files.f)
	@$(call run_sim,$(XCHECK_DIR)/bad/files.f,xcheck_tb,$(XCHECK_DIR)/bad/xcheck.log,,1)
	@grep -q 'XCHECK FAIL' $(XCHECK_DIR)/bad/xcheck.log
	@grep -q 'reg_ack is x' $(XCHECK_DIR)/bad/xcheck.log

# SCAN SHIFT
# The hand-off netlist and its scan description, which the bench reads for everything it assumes
# of the chains. Both are copied first, so that a flow or hand-off running beside the check can't
# change them halfway. The kit has models of its RVT cells only; the LVT and SLVT cells have the
# same logic, so their models are copies under the other names, in the check's own folder.
SCANSHIFT_DIR := build/scanshift
SCANSHIFT_NETLIST = $(HANDOFF_DIR)/$(TOP).v
SCANSHIFT_DESCRIPTION = $(HANDOFF_DIR)/$(TOP)_scan.txt
SCANSHIFT_CELL_GROUPS := SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
SCANSHIFT_CELLS = $(foreach group,$(SCANSHIFT_CELL_GROUPS),$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v \
  $(foreach flavour,L SL,$(SCANSHIFT_DIR)/cells/asap7sc7p5t_$(group)_$(flavour).v))
SCANSHIFT_FAULTS := scan_swapped scan_inverted

# Writes the file list of the shift for netlist $(1) into $(2).
define scanshift_files
	{ printf '%s\n' $(1) $(SIM_MODELS); printf -- '-v %s\n' $(SCANSHIFT_CELLS); \
	  echo +incdir+$(SCANSHIFT_DIR); echo tests/cases/scanshift_tb.sv; } > $(2)
endef

scanshift:
	@test -s "$(SCANSHIFT_NETLIST)" -a -s "$(SCANSHIFT_DESCRIPTION)" \
	  || { echo "scanshift: no netlist $(SCANSHIFT_NETLIST) or scan description $(SCANSHIFT_DESCRIPTION)"; exit 1; }
	@rm -rf $(SCANSHIFT_DIR)
	@mkdir -p $(SCANSHIFT_DIR)/cells
	cp $(SCANSHIFT_NETLIST) $(SCANSHIFT_DIR)/netlist.v
	cp $(SCANSHIFT_DESCRIPTION) $(SCANSHIFT_DIR)/scan.txt
	@for group in $(SCANSHIFT_CELL_GROUPS); do \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODEL_DIR)/asap7sc7p5t_$$group.v \
	      > $(SCANSHIFT_DIR)/cells/asap7sc7p5t_$${group}_$$flavour.v; \
	  done; \
	done
	tclsh scripts/scanshift_flops.tcl $(SCANSHIFT_DIR)/netlist.v $(SCANSHIFT_DIR)/scanshift_flops.svh
	@$(call scanshift_files,$(SCANSHIFT_DIR)/netlist.v,$(SCANSHIFT_DIR)/files.f)
	@$(call run_sim,$(SCANSHIFT_DIR)/files.f,scanshift_tb,$(SCANSHIFT_DIR)/scanshift.log,+description=$(SCANSHIFT_DIR)/scan.txt,0)
	@grep -q '^SCANSHIFT PASS' $(SCANSHIFT_DIR)/scanshift.log

# Each bad input of tests/cases edits a copy of the description: two flops of a chain change
# places, or one flop's unload inversion is flipped. The shift must fail on each.
scanshift-fault: scanshift
	@for fault in $(SCANSHIFT_FAULTS); do \
	  mkdir -p $(SCANSHIFT_DIR)/$$fault; \
	  sed -f tests/cases/$$fault.sed $(SCANSHIFT_DIR)/scan.txt > $(SCANSHIFT_DIR)/$$fault/scan.txt; \
	  ! cmp -s $(SCANSHIFT_DIR)/scan.txt $(SCANSHIFT_DIR)/$$fault/scan.txt || { echo "$$fault: description unchanged"; exit 1; }; \
	done
	@$(call run_sim,$(SCANSHIFT_DIR)/files.f,scanshift_tb,$(SCANSHIFT_DIR)/scan_swapped/scanshift.log,+description=$(SCANSHIFT_DIR)/scan_swapped/scan.txt,1)
	@grep -q 'SCANSHIFT FAIL' $(SCANSHIFT_DIR)/scan_swapped/scanshift.log
	@$(call run_sim,$(SCANSHIFT_DIR)/files.f,scanshift_tb,$(SCANSHIFT_DIR)/scan_inverted/scanshift.log,+description=$(SCANSHIFT_DIR)/scan_inverted/scan.txt,1)
	@grep -q 'SCANSHIFT FAIL' $(SCANSHIFT_DIR)/scan_inverted/scanshift.log
