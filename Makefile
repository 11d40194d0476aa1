FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/hxe
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC ?= sdc/hxe_func.sdc
SDC_SHIFT ?= sdc/hxe_shift.sdc

export FLOW_HOME PLATFORM_DIR BUILD_DIR RTL_FILES SDC_FUNC SDC_SHIFT
export FLOW_DIR = flow

PYTHON_EXE ?= python3
YOSYS = yosys
OPENROAD = openroad -no_init -no_splash -exit -threads 8
LOG = $(BUILD_DIR)/logs

.PHONY: all synth floorplan pdn scan place cts global-route route eco hold-swap setup-swap route-report picture route-picture early floorcheck floorcheck-bad unit-cells clean
all: route

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) design.json flow/synth.tcl flow/abc.script
	mkdir -p $(LOG)
	$(YOSYS) -c flow/synth.tcl > $(LOG)/1_synth.log 2>&1 || (tail -20 $(LOG)/1_synth.log; false)

# FLOORPLAN, POWER GRID, SCAN
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/common.tcl $(SDC_FUNC)
	$(OPENROAD) flow/floorplan.tcl > $(LOG)/2_floorplan.log 2>&1 || (tail -20 $(LOG)/2_floorplan.log; false)

pdn: $(BUILD_DIR)/3_pdn.odb

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl > $(LOG)/3_pdn.log 2>&1 || (tail -20 $(LOG)/3_pdn.log; false)

scan: $(BUILD_DIR)/4_scan.odb

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/3_pdn.odb flow/scan.tcl
	$(OPENROAD) flow/scan.tcl > $(LOG)/4_scan.log 2>&1 || (tail -20 $(LOG)/4_scan.log; false)

# PLACEMENT
place: $(BUILD_DIR)/reports/place_timing.txt

$(BUILD_DIR)/5_1_global_place.odb: $(BUILD_DIR)/4_scan.odb flow/global_place.tcl $(SDC_FUNC)
	$(OPENROAD) flow/global_place.tcl > $(LOG)/5_1_global_place.log 2>&1 || (tail -20 $(LOG)/5_1_global_place.log; false)

# Spare cells go in after global placement, so that each region's groups follow its cells, and before
# stitching, so that the spare flops join their domain's chain.
$(BUILD_DIR)/5_1_spares.odb: $(BUILD_DIR)/5_1_global_place.odb flow/spares.tcl
	$(OPENROAD) flow/spares.tcl > $(LOG)/5_1_spares.log 2>&1 || (tail -20 $(LOG)/5_1_spares.log; false)

$(BUILD_DIR)/5_2_scan_stitch.odb: $(BUILD_DIR)/5_1_spares.odb flow/scan_stitch.tcl
	$(OPENROAD) flow/scan_stitch.tcl > $(LOG)/5_2_scan_stitch.log 2>&1 || (tail -20 $(LOG)/5_2_scan_stitch.log; false)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_2_scan_stitch.odb flow/detail_place.tcl $(SDC_FUNC)
	$(OPENROAD) flow/detail_place.tcl > $(LOG)/5_3_detail_place.log 2>&1 || (tail -20 $(LOG)/5_3_detail_place.log; false)

# CLOCK TREES
cts: $(BUILD_DIR)/6_1_cts.odb

$(BUILD_DIR)/6_1_tree.odb: $(BUILD_DIR)/5_place.odb flow/cts_tree.tcl flow/gated_branches.tcl $(SDC_FUNC)
	$(OPENROAD) flow/cts_tree.tcl > $(LOG)/6_1_tree.log 2>&1 || (tail -20 $(LOG)/6_1_tree.log; false)

$(BUILD_DIR)/6_1_cts.odb: $(BUILD_DIR)/6_1_tree.odb flow/cts.tcl flow/fence.tcl flow/port_registers.tcl flow/scan_order.tcl flow/gated_branches.tcl flow/sram_clocks.tcl $(SDC_FUNC)
	$(OPENROAD) flow/cts.tcl > $(LOG)/6_1_cts.log 2>&1 || (tail -20 $(LOG)/6_1_cts.log; false)

# ROUTING
global-route: $(BUILD_DIR)/6_2_global_route.odb

$(BUILD_DIR)/6_2_global_route.odb: $(BUILD_DIR)/6_1_cts.odb flow/global_route.tcl flow/fence.tcl $(SDC_FUNC)
	$(OPENROAD) flow/global_route.tcl > $(LOG)/6_2_global_route.log 2>&1 || (tail -20 $(LOG)/6_2_global_route.log; false)

route: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/6_3_route.odb: $(BUILD_DIR)/6_2_global_route.odb flow/detail_route.tcl
	$(OPENROAD) flow/detail_route.tcl > $(LOG)/6_3_route.log 2>&1 || (tail -20 $(LOG)/6_3_route.log; false)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_6_setup_swap.odb flow/fill.tcl
	$(OPENROAD) flow/fill.tcl > $(LOG)/6_4_fill.log 2>&1 || (tail -20 $(LOG)/6_4_fill.log; false)

# ECO
# The repair of the last slew and timing misses and router markers on the routed database. With anything
# repaired, the whole block is routed again, each unchanged net from the guides it was last routed from, and a pin
# over the slew or capacitance limit after that route takes a slew round and another such route
# (flow/eco_stage.sh). The hold swap below starts from the stage's database.
eco: $(BUILD_DIR)/6_4_eco.odb

$(BUILD_DIR)/6_4_eco.odb: $(BUILD_DIR)/6_3_route.odb flow/eco.tcl flow/fence.tcl flow/eco_stage.sh flow/eco_route.sh \
                          flow/eco_reroute.tcl flow/eco_def.py $(SDC_FUNC)
	date +%s > $(LOG)/6_4_eco.start
	flow/eco_stage.sh $(BUILD_DIR) $(LOG)
	echo "ECO: stage took $$(( ($$(date +%s) - $$(cat $(LOG)/6_4_eco.start) + 30) / 60 )) minutes"

# HOLD BY VT SWAP
# The last hold misses of the ECO stage's database, which its route of the whole block can leave, are closed by
# moving logic cells on their paths from LVT or SLVT to RVT. The cells keep their footprint, pins and wires, so the
# ECO stage's extraction stands, and each is moved only with room for setup at SS (flow/hold_swap.sh).
hold-swap: $(BUILD_DIR)/6_5_hold_swap.odb

$(BUILD_DIR)/6_5_hold_swap.odb: $(BUILD_DIR)/6_4_eco.odb flow/hold_swap.sh flow/hold_swap.tcl scripts/report_setup.tcl \
                                $(SDC_FUNC)
	rm -f $@
	flow/hold_swap.sh $(BUILD_DIR) $(LOG)

# SETUP BY VT SWAP
# The route of the whole block in the ECO stage can leave output paths that hold RVT logic cells under the
# release's setup goal, as it left staple_data[260] at 6.1 ps in the flow's timing. The RVT logic cells on the paths of each
# endpoint under 30 ps at SS take back their LVT master where hold at FF through them keeps 10 ps. Footprint,
# pins and wires stay, so the ECO stage's extraction stands (flow/setup_swap.sh).
setup-swap: $(BUILD_DIR)/6_6_setup_swap.odb

$(BUILD_DIR)/6_6_setup_swap.odb: $(BUILD_DIR)/6_5_hold_swap.odb flow/setup_swap.sh flow/setup_swap.tcl \
                                 scripts/report_setup.tcl $(SDC_FUNC)
	rm -f $@
	flow/setup_swap.sh $(BUILD_DIR) $(LOG)

route-report: $(BUILD_DIR)/reports/route_timing.txt

$(BUILD_DIR)/reports/route_timing.txt: $(BUILD_DIR)/6_final.odb flow/route_report.tcl flow/timing_summary.tcl
	$(OPENROAD) flow/route_report.tcl > $(LOG)/6_5_route_report.log 2>&1 || (tail -20 $(LOG)/6_5_route_report.log; false)

# The placement picture in runs/ is generated from the placed DEF.
picture: runs/place.png

runs/place.png: $(BUILD_DIR)/5_place.odb flow/picture.tcl flow/picture.py
	$(OPENROAD) flow/picture.tcl > $(LOG)/picture.log 2>&1 || (tail -20 $(LOG)/picture.log; false)
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/place_shapes.txt $@

# The picture of the routed block shows the signal layers M2 to M7 of the GDS.
route-picture: runs/route.png

runs/route.png: $(BUILD_DIR)/6_final.gds flow/route_picture.py
	$(PYTHON_EXE) flow/route_picture.py $< $@

$(BUILD_DIR)/reports/place_timing.txt: $(BUILD_DIR)/5_place.odb flow/place_report.tcl flow/timing_summary.tcl
	$(OPENROAD) flow/place_report.tcl > $(LOG)/5_4_place_report.log 2>&1 || (tail -20 $(LOG)/5_4_place_report.log; false)

# CHECKS
early: $(BUILD_DIR)/5_place.odb
	signoff run signoff/hxe.toml --early $(BUILD_DIR)/5_place.odb

floorcheck: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed design with a turned macro, a pin on the wrong edge and a broken chain.
floorcheck-bad: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(LOG)/floorplan_bad.log 2>&1
	! CHECK_DB=$(BUILD_DIR)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl

# CELLS BY UNIT
# Synthesis with the hierarchy kept gives the count of each unit for the specification.
UNITS_DIR = build/units

unit-cells: $(UNITS_DIR)/reports/synth_stat.txt

$(UNITS_DIR)/reports/synth_stat.txt: $(RTL_FILES) design.json flow/synth.tcl flow/abc.script
	mkdir -p $(UNITS_DIR)
	SYNTH_UNITS=1 BUILD_DIR=$(UNITS_DIR) $(YOSYS) -c flow/synth.tcl > $(UNITS_DIR)/1_synth.log 2>&1 || (tail -20 $(UNITS_DIR)/1_synth.log; false)

clean:
	rm -rf $(BUILD_DIR)

include model/model.mk
include tb/bench.mk
include ci.mk
include flow/views.mk
include scripts/checks.mk
include scripts/reports.mk
include scripts/latency.mk

# SIGN-OFF
# The whole run: the flow to GDS and the views, every check of signoff in both modes, then the project's own
# scripts. Every part runs even when one before it fails, and the target fails if any part failed.
OWN_CHECKS = scan-sim scan-sim-bad xsim xsim-bad gray-report clock-report cell-report reports-bad \
             latency latency-bad views-check views-check-bad floorcheck floorcheck-bad \
             macro-report macro-report-bad bench-cases-bad abstract-check abstract-check-bad \
             spare-report spare-report-bad hold-report hold-report-bad hold-slack hold-slack-bad hold-loss \
             reconstruct-rate
SIGNOFF_ARGS ?=

.PHONY: signoff own-checks
# The own checks run beside the sign-off command, on two threads, and print once both have ended. The power report
# reads sign-off's power table, so it follows the command.
signoff: gds views
	status=0; \
	$(MAKE) --no-print-directory -k own-checks > $(LOG)/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/hxe.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory power-report power-report-bad || { echo "own check power-report: FAIL"; status=1; }; \
	wait $$checks || status=1; \
	cat $(LOG)/own_checks.log; \
	exit $$status

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status
