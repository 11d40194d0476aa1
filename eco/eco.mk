# METAL-ONLY ECO
# A change is a patch under eco/ that make applies to a copy of the sources. The signed-off design keeps its own
# sources, and its routed database ECO_START is the change's start.
ECO_NAME ?= revision_1_2_1
ECO_PATCH ?= eco/$(ECO_NAME).patch
ECO_DIR ?= build/eco/$(ECO_NAME)
ECO_SOURCES = $(ECO_DIR)/src

# A change with an edit list of its own under eco/ uses it, since the cone comparison maps only pin moves between
# existing cells. Otherwise the comparison writes the list.
ECO_EDITS ?= $(or $(wildcard eco/$(ECO_NAME).tcl),$(ECO_DIR)/edits.tcl)

.PHONY: eco-sources eco-synth

# SOURCES
# The copy holds what the bench and synthesis read. Its design description names the copy's files, so that
# the change's sign-off configuration judges the patched RTL and bench.
eco-sources: $(ECO_SOURCES)/design.json

$(ECO_SOURCES)/design.json: $(ECO_PATCH) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv tests/cases/*)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb tests design.json $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/relocate.py design.json $(ECO_SOURCES) > $@.new
	mv $@.new $@

# SYNTHESIS
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: $(ECO_SOURCES)/design.json flow/synth.tcl flow/abc.script
	mkdir -p $(ECO_DIR)/logs
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<)" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_DIR)/logs/1_synth.log; false)

# CONES
# The registers whose fan-in cone changed, and the moves that make the start database's logic equal to the new
# netlist's, as an edit list for the routed database.
ECO_START_SYNTH ?= $(BUILD_DIR)/1_synth.v

.PHONY: eco-cones
eco-cones: $(ECO_DIR)/edits.tcl

$(ECO_DIR)/edits.tcl: $(ECO_START_SYNTH) $(ECO_DIR)/1_synth.v eco/cones.py
	python3 eco/cones.py $(ECO_START_SYNTH) $(ECO_DIR)/1_synth.v $@.new > $(ECO_DIR)/logs/cones.log 2>&1 \
	  || (cat $(ECO_DIR)/logs/cones.log; false)
	cat $(ECO_DIR)/logs/cones.log
	mv $@.new $@

# LAYOUT
# The edit list on the routed database, with only the changed nets routed again (flow/eco_metal.mk), then the
# GDS, the views and the reports of the changed block, each in the change's folder.
ECO_VIEWS = FINAL_DB=$(ECO_DIR)/final.odb GDS_FILE=$(ECO_DIR)/final.gds GDS_DIR=$(ECO_DIR)/gds \
            VIEWS_DIR=$(ECO_DIR)/views ABSTRACT_SHAPES=$(ECO_DIR)/hxe_shapes.lef LOG=$(ECO_DIR)/logs
ECO_REPORTS = REPORT_DB=$(ECO_DIR)/final.odb REPORT_DIR=$(ECO_DIR)/reports REPORT_SPEF_DIR=$(ECO_DIR)/views \
              LOG=$(ECO_DIR)/logs

.PHONY: eco-layout eco-reports eco-signoff

eco-layout: eco-metal-route
	$(MAKE) --no-print-directory $(ECO_VIEWS) gds views

eco-reports: eco-layout
	$(MAKE) --no-print-directory $(ECO_REPORTS) clock-report gray-report spare-report

# SIGN-OFF
# A whole run of the change's own configuration, which judges the patched copy and freezes the start database.
eco-signoff: eco-layout eco-synth
	signoff run signoff/hxe_$(ECO_NAME).toml -j 4 $(SIGNOFF_ARGS)

# The comparison must stop on a change of logic that no pin move between existing cells makes.
.PHONY: eco-cones-bad
eco-cones-bad:
	rm -f build/eco/logic_change/edits.tcl
	! $(MAKE) --no-print-directory ECO_NAME=logic_change ECO_DIR=build/eco/logic_change \
	  ECO_EDITS=build/eco/logic_change/edits.tcl ECO_PATCH=tests/cases/eco_logic_change.patch eco-cones \
	  > $(LOG)/eco_cones_bad.log 2>&1
	grep -q "differences need logic that this procedure does not map onto spares" $(LOG)/eco_cones_bad.log
	grep -q "build/eco/logic_change/edits.tcl" $(LOG)/eco_cones_bad.log
	test ! -e build/eco/logic_change/edits.tcl

# OWN CHECKS OF THE CHANGE
# The project's checks on the changed database, its views and the patched sources. The receive latency reads
# only lane and flit receive RTL, which the change keeps, and the hold slack, hold loss and floorplan checks read
# the stages before routing, which are the start's.
ECO_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCES)/design.json)
ECO_OWN_CHECKS = scan-sim scan-sim-bad xsim xsim-bad xsim-netlist gray-report clock-report cell-report reports-bad \
                 latency views-check views-check-bad macro-report macro-report-bad abstract-check abstract-check-bad \
                 spare-report spare-report-bad hold-report
ECO_CHECK_VARS = $(ECO_VIEWS) $(ECO_REPORTS) SCAN_DB=$(ECO_DIR)/final.odb CHECK_DIR=$(ECO_DIR)/checks \
                 XSIM_NETLIST=$(ECO_DIR)/views/hxe.v SIGNOFF_DIR=build/signoff/hxe-$(ECO_NAME) \
                 HOLD_STAGE_DBS="$(BUILD_DIR)/6_1_cts.odb $(BUILD_DIR)/6_2_global_route.odb"

.PHONY: eco-own-checks eco-power-report
eco-own-checks: eco-layout eco-sources
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) CHECK_RTL="$(ECO_RTL)" $$check || { echo "own check $$check on $(ECO_NAME): FAIL"; status=1; }; \
	done; \
	exit $$status

# The power table comes from the change's sign-off run.
eco-power-report:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) power-report power-report-bad

# The picture of the changed region in runs/ is generated from the change's DEF and new wiring.
.PHONY: eco-picture
eco-picture: runs/$(ECO_NAME)_region.png

runs/$(ECO_NAME)_region.png: $(ECO_DIR)/final.odb eco/region_picture.py $(ECO_EDITS)
	$(PYTHON_EXE) eco/region_picture.py $(ECO_DIR)/final.def $(ECO_DIR)/wires.tcl $(ECO_EDITS) $@

# Setup and hold of the change's own paths at SS and FF (eco/NAME_paths.tcl).
.PHONY: eco-paths
eco-paths: eco-layout
	mkdir -p $(ECO_DIR)/reports
	for corner in slow fast; do \
	  REPORT_CORNER=$$corner REPORT_DB=$(ECO_DIR)/final.odb REPORT_DIR=$(ECO_DIR)/reports REPORT_SPEF_DIR=$(ECO_DIR)/views \
	    $(REPORT_OPENROAD) eco/$(ECO_NAME)_paths.tcl > $(ECO_DIR)/logs/paths_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/paths_$$corner.log; exit 1; }; \
	done
	cat $(ECO_DIR)/reports/new_paths_slow.txt $(ECO_DIR)/reports/new_paths_fast.txt
