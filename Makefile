# PNT block: synthesis, layout and hand-off views

THREADS ?= 8
LANES ?= 2
TOP := pnt
BUILD_DIR ?= build/pnt
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := flow/pnt_func.sdc
# release 1.1 (saturation counts and the repairs after it) is the design that this tree builds
SIGNOFF_CONFIG := signoff/pnt_saturation.toml
SYNTH_SDC_FILE := flow/pnt_synthesis.sdc

include tools/tools.mk

export THREADS LANES TOP BUILD_DIR PLATFORM_DIR RTL_FILES SDC_FILE SYNTH_SDC_FILE FLOW_HOOKS
export SYNTH_DIR := $(BUILD_DIR)

B := $(BUILD_DIR)
SETTINGS := flow/settings.tcl flow/pnt_func.sdc $(wildcard $(FLOW_HOOKS)/*.tcl)

.DELETE_ON_ERROR:
.PHONY: all synth units placed-count floorplan place cts route finish views release-views integration-tables clock-insertion picture eco signoff early check-floorplan sram-lead FORCE

all: finish

# Stamps
# A stamp holds the checksums of a stage's inputs and settings, and is rewritten only when they
# change. Stages depend on stamps, so a stage reruns when content changes, not when a file is
# only touched, and each stage restarts from the saved database of the stage before.
define stamp
	@mkdir -p $(B)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(B)/synth.v

$(B)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILE) $(SYNTH_SDC_FILE),lanes=$(LANES) threads=$(THREADS))

$(B)/synth.v: $(B)/synth.stamp
	$(run_synthesis) > $(B)/synth.log 2>&1 || (tail -20 $(B)/synth.log; false)
	@$(synthesis_summary) $(B)/synth.log

# cells and registers of each unit, and the placed cells by origin (doc/plan.rst, Size)
units: $(B)/units/unit_counts.txt

$(B)/units/unit_counts.txt: $(B)/synth.v scripts/unit_counts.py
	@mkdir -p $(B)/units
	SYNTH_DIR=$(B)/units $(run_unit_synthesis) > $(B)/units/synth.log 2>&1 || (tail -20 $(B)/units/synth.log; false)
	python3 scripts/unit_counts.py $(B)/units/synth.v pnt > $@
	@cat $@

placed-count: $(B)/6_final.def
	python3 scripts/placed_cells.py $(B)/synth.v $<

# floorplan, power grid and scan swap
floorplan: $(B)/2_scan.odb

$(B)/floorplan.stamp: $(B)/synth.v FORCE
	$(call stamp,$(B)/synth.v $(SETTINGS) flow/floorplan.tcl views/pnt_1.0_pins.def)

$(B)/1_floorplan.odb: $(B)/floorplan.stamp
	$(run_layout) flow/floorplan.tcl > $(B)/floorplan.log 2>&1 || (tail -20 $(B)/floorplan.log; false)

$(B)/power.stamp: $(B)/1_floorplan.odb FORCE
	$(call stamp,$(B)/1_floorplan.odb $(SETTINGS) flow/power.tcl)

$(B)/2_power.odb: $(B)/power.stamp
	$(run_layout) flow/power.tcl > $(B)/power.log 2>&1 || (tail -20 $(B)/power.log; false)

$(B)/scan_swap.stamp: $(B)/2_power.odb FORCE
	$(call stamp,$(B)/2_power.odb $(SETTINGS) flow/scan_swap.tcl)

$(B)/2_scan.odb: $(B)/scan_swap.stamp
	$(run_layout) flow/scan_swap.tcl > $(B)/scan_swap.log 2>&1 || (tail -20 $(B)/scan_swap.log; false)

# placement with scan stitch
place: $(B)/3_place.odb

$(B)/place.stamp: $(B)/2_scan.odb FORCE
	$(call stamp,$(B)/2_scan.odb $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl)

$(B)/3_place.odb: $(B)/place.stamp
	$(run_layout) flow/place.tcl > $(B)/place.log 2>&1 || (tail -20 $(B)/place.log; false)
	STAGE=3_place $(run_layout) flow/write_def.tcl > $(B)/place_def.log 2>&1

# clock tree
cts: $(B)/4_cts.odb

$(B)/cts.stamp: $(B)/3_place.odb FORCE
	$(call stamp,$(B)/3_place.odb $(SETTINGS) flow/cts.tcl scripts/sram_clock_lead.tcl)

$(B)/4_cts.odb: $(B)/cts.stamp
	$(run_layout) flow/cts.tcl > $(B)/cts.log 2>&1 || (tail -20 $(B)/cts.log; false)

# routing
route: $(B)/5_route.odb

$(B)/route.stamp: $(B)/4_cts.odb FORCE
	$(call stamp,$(B)/4_cts.odb $(SETTINGS) flow/route.tcl)

$(B)/5_route.odb: $(B)/route.stamp
	$(run_layout) flow/route.tcl > $(B)/route.log 2>&1 || (tail -20 $(B)/route.log; false)

# finish: fill, checks, final database, DEF, netlist and GDS
finish: $(B)/6_final.gds

$(B)/finish.stamp: $(B)/5_route.odb FORCE
	$(call stamp,$(B)/5_route.odb $(SETTINGS) flow/finish.tcl scripts/sram_clock_lead.tcl)

$(B)/6_final.odb: $(B)/finish.stamp
	$(run_layout) flow/finish.tcl > $(B)/finish.log 2>&1 || (tail -20 $(B)/finish.log; false)

$(B)/6_final.def $(B)/6_final.v: $(B)/6_final.odb

$(B)/gds.stamp: $(B)/6_final.def FORCE
	$(call stamp,$(B)/6_final.def scripts/def_to_gds.py)

$(B)/6_final.gds: $(B)/gds.stamp
	klayout -zz -r scripts/def_to_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(B)/6_final.def -rd gds_file=$@ > $(B)/gds.log 2>&1 || (tail -20 $(B)/gds.log; false)

# hand-off views: abstract LEF, SPEF, netlist, SDC, and Liberty at SS and FF
views: $(B)/views/pnt.lef $(B)/views/pnt_SS.lib $(B)/views/pnt_FF.lib $(B)/6_final.gds \
  $(B)/release/pnt_saturation.lef $(B)/release/pnt_saturation_SS.lib $(B)/release/pnt_saturation_FF.lib

$(B)/views.stamp: $(B)/6_final.odb FORCE
	$(call stamp,$(B)/6_final.odb $(SETTINGS) flow/pnt_scan_shift.sdc flow/views.tcl)

$(B)/views/pnt.lef: $(B)/views.stamp
	$(run_layout) flow/views.tcl > $(B)/views.log 2>&1 || (tail -20 $(B)/views.log; false)

$(B)/liberty.stamp: $(B)/6_final.odb FORCE
	$(call stamp,$(B)/6_final.odb $(SETTINGS) flow/liberty.tcl)

$(B)/views/pnt_%.lib: $(B)/liberty.stamp
	LIBERTY_CORNER=$* $(run_layout) flow/liberty.tcl > $(B)/liberty_$*.log 2>&1 || (tail -20 $(B)/liberty_$*.log; false)

# The released abstract and timing views are committed in views/ under the release's name;
# sign-off compares them with copies of the ones just built under the same names.
$(B)/release/pnt_saturation.lef: $(B)/views/pnt.lef
	@mkdir -p $(B)/release
	cp $< $@

$(B)/release/pnt_saturation_%.lib: $(B)/views/pnt_%.lib
	@mkdir -p $(B)/release
	cp $< $@

release-views: views
	cp $(B)/release/pnt_saturation.lef $(B)/release/pnt_saturation_SS.lib $(B)/release/pnt_saturation_FF.lib views/
	cp flow/pnt_func.sdc views/pnt_saturation_func.sdc
	cp flow/pnt_scan_shift.sdc views/pnt_saturation_scan_shift.sdc

# pin and scan chain tables of the integration notes
integration-tables: $(B)/6_final.def
	TABLES_DEF=$< openroad -no_init -exit scripts/integration_tables.tcl

# clock insertion delay at SS and FF for the integration notes, one session a corner
clock-insertion: $(B)/views/pnt_SS.lib $(B)/views/pnt_FF.lib
	for corner in SS FF; do \
	  CORNER=$$corner SPEF=$(B)/views/pnt_$$corner.spef $(run_layout) scripts/clock_insertion.tcl | grep "^insertion" || exit 1; \
	done

# pictures for the README: the layout, and the placed cells by unit
picture: $(B)/pnt_layout.png $(B)/pnt_units.png

$(B)/pnt_units.png: $(B)/6_final.def scripts/module_map.py
	klayout -zz -r scripts/module_map.py -rd def_file=$< -rd png_file=$@ > $(B)/units_picture.log 2>&1

$(B)/pnt_layout.png: $(B)/6_final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(B)/picture.log 2>&1

# timing repair on the sign-off parasitics, as a later round on the final database
ECO_PARASITICS ?= build/signoff/pnt_saturation/parasitics
export ECO_PARASITICS

eco: $(B)/7_eco.def

$(B)/eco.stamp: $(B)/6_final.odb FORCE
	$(call stamp,$(B)/6_final.odb $(SETTINGS) flow/eco.tcl $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)

$(B)/7_eco.def: $(B)/eco.stamp
	$(run_layout) flow/eco.tcl > $(B)/eco.log 2>&1 || (tail -20 $(B)/eco.log; false)

# checks
check-floorplan: $(B)/3_place.def
	CHECK_DEF=$< openroad -no_init -exit scripts/check_floorplan.tcl > $(B)/check_floorplan.log 2>&1 || (cat $(B)/check_floorplan.log; false)
	@tail -1 $(B)/check_floorplan.log

$(B)/3_place.def: $(B)/3_place.odb

# SRAM clock lead at SS and FF on the parasitics of the last sign-off run
sram-lead: $(B)/6_final.odb
	LEAD_PARASITICS=build/signoff/pnt_saturation/parasitics $(run_layout) scripts/sram_clock_lead.tcl > $(B)/sram_lead.log 2>&1 || (tail -5 $(B)/sram_lead.log; false)
	@grep "SRAM clock lead" $(B)/sram_lead.log

early: $(B)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# The whole sign-off run, then the project's own checks; a release adds --release, and a run
# whose figures are to be kept adds --record.
SIGNOFF_FLAGS ?= -j $(THREADS)

signoff: $(B)/6_final.gds views check-floorplan
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) -k sram-lead check-route check-targets scan-flush reset-x equiv picture && exit $$status

FORCE:

# project checks
# Their results go to build/checks; the flow's folder is only read.
C := build/checks
include tools/checks.mk

.PHONY: ci model-test check-route equiv check-targets scan-flush reset-x

ci:
	scripts/ci.sh

model-test:
	python3 model/test_model.py

check-route: $(B)/5_route.odb
	@mkdir -p $(C)
	ROUTE_LOG_READER=$(ROUTE_LOG_READER) $(run_layout) scripts/check_route.tcl > $(C)/check_route.log 2>&1 \
	  || (grep -E "^(PASS|OPEN|FAIL) |^[0-9]+ passed|ERROR|Error" $(C)/check_route.log; false)
	@grep -E "^(PASS|OPEN|FAIL) |^[0-9]+ passed" $(C)/check_route.log

equiv: $(B)/6_final.v
	$(call prove_equivalence,$<,$(C)/equiv)

check-targets: $(B)/6_final.def
	@mkdir -p $(C)
	CHECK_DEF=$< SYNTH_NETLIST=$(B)/synth.v openroad -no_init -exit scripts/check_targets.tcl > $(C)/check_targets.log 2>&1 \
	  || (grep -E "^(PASS|OPEN|FAIL) |^[0-9]+ passed|ERROR|Error" $(C)/check_targets.log; false)
	@grep -E "^(PASS|OPEN|FAIL) |^[0-9]+ passed" $(C)/check_targets.log

# The simulator's exit code alone is not enough: a run that stops early prints no verdict.
scan-flush: $(B)/6_final.v
	python3 scripts/scan_flush.py $< $(B)/scan_chains.txt $(C)/scan_flush
	$(call simulate_netlist,scan_flush_tb,$(C)/scan_flush/files.f,$(C)/scan_flush/simulation.log) \
	  || (tail -25 $(C)/scan_flush/simulation.log; false)
	@grep -q "^SCAN FLUSH PASS" $(C)/scan_flush/simulation.log || (tail -25 $(C)/scan_flush/simulation.log; false)
	@grep -E "^chain|^SCAN FLUSH" $(C)/scan_flush/simulation.log

reset-x: $(B)/6_final.v
	python3 scripts/reset_x.py $< $(C)/reset_x
	$(call simulate_netlist,reset_x_tb,$(C)/reset_x/files.f,$(C)/reset_x/simulation.log) \
	  || (tail -25 $(C)/reset_x/simulation.log; false)
	@grep -q "^RESET X PASS" $(C)/reset_x/simulation.log || (tail -25 $(C)/reset_x/simulation.log; false)
	@grep -E "cycles|answered|^RESET X" $(C)/reset_x/simulation.log
