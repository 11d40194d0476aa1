# METAL-ONLY ECO
# Reconnects existing cells on a routed and filled database with the edit script ECO_EDITS, and routes again only
# the nets whose pins changed. Every other wire, the fill and every cell stay as they were, which the comparison
# with the start checks. ECO_DIR holds the scratch designs, the logs and final.odb.
#   make eco-metal-route ECO_EDITS=eco/NAME.tcl [ECO_START=...] [ECO_DIR=...]
ECO_START ?= $(BUILD_DIR)/6_final.odb
ECO_EDITS ?=
ECO_DIR ?= $(BUILD_DIR)/eco_metal
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads 4
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

export ECO_START ECO_EDITS ECO_DIR

.PHONY: eco-metal-route eco-metal-check eco-edits-given

# The edit script is checked first, since ECO_START may otherwise be built by the whole flow before the ECO fails.
eco-metal-route: eco-edits-given $(ECO_DIR)/compare.log

eco-edits-given:
	@test -n "$(ECO_EDITS)" || { echo "ECO_EDITS must name the edit script"; exit 1; }

$(ECO_DIR)/patched.odb: $(ECO_START) $(ECO_EDITS) flow/eco_metal_route.tcl flow/common.tcl
	mkdir -p $(ECO_DIR)
	ECO_STEP=patch $(ECO_OPENROAD) flow/eco_metal_route.tcl > $(ECO_DIR)/1_patch.log 2>&1 || (tail -20 $(ECO_DIR)/1_patch.log; false)

# The patch step also writes start.def, patched.def and the list of changed nets.
$(ECO_DIR)/scratch.def: $(ECO_DIR)/patched.odb flow/eco_def.py
	$(PYTHON_EXE) flow/eco_def.py scratch $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt $(ECO_TECH_LEF) $@ > $(ECO_DIR)/2_scratch.log 2>&1 || (tail -20 $(ECO_DIR)/2_scratch.log; rm -f $@; false)

# Route, wires and splice run in rounds with the window check (flow/eco_metal_rounds.sh), which also write
# routed.def and wires.tcl.
$(ECO_DIR)/final.odb: $(ECO_DIR)/scratch.def flow/eco_metal_route.tcl flow/eco_metal_rounds.sh flow/eco_keepouts.py \
                      flow/eco_def.py
	flow/eco_metal_rounds.sh $(ECO_DIR) $(PYTHON_EXE)

# The comparison fails on any cell, fill, supply or net entry of the final DEF that differs from the start, apart
# from the changed nets, which must carry exactly the routed wiring.
$(ECO_DIR)/compare.log: $(ECO_DIR)/final.odb flow/eco_def.py
	$(PYTHON_EXE) flow/eco_def.py compare $(ECO_DIR)/start.def $(ECO_DIR)/final.def $(ECO_DIR)/routed.def \
	  $(ECO_DIR)/changed_nets.txt --removed $(ECO_DIR)/removed_nets.txt > $@.tmp 2>&1 || (cat $@.tmp; false)
	mv $@.tmp $@
	cat $@

# DRC
# The router's checker on the whole start and final databases. A marker of the final design that the start does
# not have fails the target. Each run takes about 4 minutes and 18 GB.
eco-metal-check: $(ECO_DIR)/markers.log

$(ECO_DIR)/start_drc.rpt: $(ECO_START) flow/eco_metal_route.tcl
	mkdir -p $(ECO_DIR)
	ECO_STEP=check ECO_CHECK_DB=$< ECO_CHECK_REPORT=$@ $(ECO_OPENROAD) flow/eco_metal_route.tcl > $(ECO_DIR)/6_check_start.log 2>&1 || (tail -20 $(ECO_DIR)/6_check_start.log; rm -f $@; false)

$(ECO_DIR)/final_drc.rpt: $(ECO_DIR)/final.odb flow/eco_metal_route.tcl
	ECO_STEP=check ECO_CHECK_DB=$< ECO_CHECK_REPORT=$@ $(ECO_OPENROAD) flow/eco_metal_route.tcl > $(ECO_DIR)/7_check_final.log 2>&1 || (tail -20 $(ECO_DIR)/7_check_final.log; rm -f $@; false)

$(ECO_DIR)/markers.log: $(ECO_DIR)/start_drc.rpt $(ECO_DIR)/final_drc.rpt flow/eco_def.py
	$(PYTHON_EXE) flow/eco_def.py markers $(ECO_DIR)/start_drc.rpt $(ECO_DIR)/final_drc.rpt $(ECO_DIR)/changed_nets.txt > $@.tmp 2>&1 || (cat $@.tmp; false)
	mv $@.tmp $@
	cat $@
