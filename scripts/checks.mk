# SCAN SHIFT AND FOUR-STATE SIMULATION

BUILD_DIR ?= build/hxe
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECK_DIR ?= build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 2
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
IVERILOG = iverilog -g2012

.PHONY: scan-sim scan-sim-bad xsim xsim-bad xsim-netlist

# CELL AND MACRO MODELS
MODEL_DIR = $(CHECK_DIR)/models
CELL_MODELS = $(MODEL_DIR)/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(MODEL_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(MODEL_DIR)/cell_models.log 2>&1 \
	  || (tail -20 $(MODEL_DIR)/cell_models.log; false)

# The kit's SRAM models OR each write into the old word, and their timing checks
# do not parse in Icarus, so the copies have the write fixed and the specify block removed.
$(MODEL_DIR)/fakeram_%.v: $(PLATFORM_DIR)/verilog/fakeram_%.v
	mkdir -p $(MODEL_DIR)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/endspecify/d' $< > $@

# The tie cell models serve the RTL only, since the cell models from Liberty hold the tie cells too. The clock gates
# have no model from Liberty: the bench's ICGx1 model serves the RTL and the synthesized netlist, and the ICGx4 of
# the routed core tree (release 1.2) has its own in tests/models.
TIE_MODELS = $(wildcard tb/models/TIE*.sv)
MACRO_MODELS = $(MODEL_DIR)/fakeram_256x128.v $(MODEL_DIR)/fakeram_256x64.v $(filter-out $(TIE_MODELS),$(wildcard tb/models/*.sv)) \
               tests/models/ICGx4_ASAP7_75t_L.sv

# SCAN SHIFT
# The chain table is traced from the database. SCAN_NETLIST may name another netlist, which is then
# held to the chains of SCAN_DB.
SCAN_DB ?= $(BUILD_DIR)/6_final.odb
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_NAME = $(basename $(notdir $(SCAN_DB)))
SCAN_WRITTEN = $(SCAN_DIR)/$(SCAN_NAME).v
SCAN_TABLE = $(SCAN_DIR)/$(SCAN_NAME).chains
SCAN_NETLIST ?= $(SCAN_WRITTEN)
SCAN_BROKEN = $(SCAN_DIR)/$(SCAN_NAME)_broken.v

$(SCAN_WRITTEN) $(SCAN_TABLE) &: $(SCAN_DB) scripts/scan_chains.tcl
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_TABLE)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_WRITTEN) SCAN_CHAIN_TABLE=$(SCAN_TABLE) \
	  $(CHECK_OPENROAD) scripts/scan_chains.tcl > $(SCAN_DIR)/$(SCAN_NAME).trace.log 2>&1; \
	  status=$$?; grep -E "^(chain|FAIL|Clock gates|Physical)|ERROR" $(SCAN_DIR)/$(SCAN_NAME).trace.log; \
	  if [ $$status -ne 0 ]; then rm -f $(SCAN_TABLE); exit 1; fi

scan-sim: $(SCAN_TABLE) $(SCAN_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) tests/scan_shift_tb.sv scripts/scan_shift.sh
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_TABLE) $(SCAN_DIR) $(CELL_MODELS) $(MACRO_MODELS)

$(SCAN_BROKEN): $(SCAN_WRITTEN) tests/cases/scan_broken.tcl
	tclsh tests/cases/scan_broken.tcl $< $@

# The broken netlist must fail the shift check, and fail it as a check (status 1), not as a run that could not start.
scan-sim-bad: $(SCAN_TABLE) $(SCAN_BROKEN) $(CELL_MODELS) $(MACRO_MODELS) tests/scan_shift_tb.sv scripts/scan_shift.sh
	scripts/scan_shift.sh $(SCAN_BROKEN) $(SCAN_TABLE) $(SCAN_DIR) $(CELL_MODELS) $(MACRO_MODELS); \
	  status=$$?; if [ $$status -eq 1 ]; then echo "scan-sim-bad: the broken chains were caught"; else exit 1; fi

# FOUR-STATE SIMULATION
# The first recipe line builds, the second runs: a run must end in XSIM PASS, a bad input in XSIM FAIL
# with at least one unknown sample reported.
XSIM_DIR = $(CHECK_DIR)/xsim
XSIM_NETLIST ?= $(BUILD_DIR)/1_synth.v

define xsim_run
@start=$$(date +%s); vvp -n $(XSIM_DIR)/$(1).vvp > $(XSIM_DIR)/$(1).log 2>&1; status=$$?; \
	  grep "^XSIM" $(XSIM_DIR)/$(1).log | head -40; grep "XSIM FAIL" $(XSIM_DIR)/$(1).log; \
	  echo "$(1): $$(( $$(date +%s) - start )) s, status $$status"; \
	  if [ "$(2)" = pass ]; then [ $$status -eq 0 ] && grep -qx "XSIM PASS" $(XSIM_DIR)/$(1).log; \
	  else [ $$status -eq 1 ] && grep -q "XSIM FAIL" $(XSIM_DIR)/$(1).log && grep -q "^XSIM UNKNOWN" $(XSIM_DIR)/$(1).log; fi
endef

xsim: $(CHECK_RTL) $(MACRO_MODELS) $(TIE_MODELS) tests/xprop_tb.sv
	mkdir -p $(XSIM_DIR)
	$(IVERILOG) -o $(XSIM_DIR)/xprop_rtl.vvp -s xprop_tb $(CHECK_RTL) $(MACRO_MODELS) $(TIE_MODELS) tests/xprop_tb.sv \
	  > $(XSIM_DIR)/xprop_rtl.build.log 2>&1 || (tail -20 $(XSIM_DIR)/xprop_rtl.build.log; false)
	$(call xsim_run,xprop_rtl,pass)

xsim-bad: $(CHECK_RTL) $(MACRO_MODELS) $(TIE_MODELS) tests/xprop_tb.sv tests/cases/xprop_floating_request.sv
	mkdir -p $(XSIM_DIR)
	$(IVERILOG) -o $(XSIM_DIR)/xprop_floating_request.vvp -s xprop_floating_request $(CHECK_RTL) $(MACRO_MODELS) $(TIE_MODELS) \
	  tests/xprop_tb.sv tests/cases/xprop_floating_request.sv \
	  > $(XSIM_DIR)/xprop_floating_request.build.log 2>&1 || (tail -20 $(XSIM_DIR)/xprop_floating_request.build.log; false)
	$(call xsim_run,xprop_floating_request,fail)

# The same bench on a netlist, where an unknown select gives an unknown output instead of the RTL's else
# branch. Gate logic also turns some known values unknown (an unknown ANDed with its own inverse), so a failure
# here must be traced to its source before it counts against the design. In a layout netlist each scan output is
# the last flop of its chain, which the functional reset need not clear (a data register, say), so scan_out is
# not sampled there. The RTL ties it low.
xsim-netlist: $(XSIM_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) tests/xprop_tb.sv
	mkdir -p $(XSIM_DIR)
	$(IVERILOG) -P xprop_tb.CHECK_SCAN_OUT=0 -o $(XSIM_DIR)/xprop_netlist.vvp -s xprop_tb $(XSIM_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) tests/xprop_tb.sv \
	  > $(XSIM_DIR)/xprop_netlist.build.log 2>&1 || (tail -20 $(XSIM_DIR)/xprop_netlist.build.log; false)
	$(call xsim_run,xprop_netlist,pass)

# RECONSTRUCTION RATE
# The sign-off bench cannot set parameters, so the drain rate at every accepted multiplier count is checked here.
.PHONY: reconstruct-rate

reconstruct-rate:
	scripts/reconstruct_rate.sh build/reconstruct_rate
