# PNT block: synthesis, layout and hand-off views

THREADS ?= 8
LANES ?= 2
TOP := pnt
BUILD_DIR ?= build/pnt
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := flow/pnt_func.sdc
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
	$(call stamp,$(B)/synth.v $(SETTINGS) flow/floorplan.tcl)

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
views: $(B)/views/pnt.lef $(B)/views/pnt_SS.lib $(B)/views/pnt_FF.lib $(B)/6_final.gds

$(B)/views.stamp: $(B)/6_final.odb FORCE
	$(call stamp,$(B)/6_final.odb $(SETTINGS) flow/pnt_scan_shift.sdc flow/views.tcl)

$(B)/views/pnt.lef: $(B)/views.stamp
	$(run_layout) flow/views.tcl > $(B)/views.log 2>&1 || (tail -20 $(B)/views.log; false)

$(B)/liberty.stamp: $(B)/6_final.odb FORCE
	$(call stamp,$(B)/6_final.odb $(SETTINGS) flow/liberty.tcl)

$(B)/views/pnt_%.lib: $(B)/liberty.stamp
	LIBERTY_CORNER=$* $(run_layout) flow/liberty.tcl > $(B)/liberty_$*.log 2>&1 || (tail -20 $(B)/liberty_$*.log; false)

# The released abstract and timing views are committed in views/; sign-off compares them with
# the ones just built.
release-views: views
	cp $(B)/views/pnt.lef $(B)/views/pnt_SS.lib $(B)/views/pnt_FF.lib views/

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
ECO_PARASITICS ?= build/signoff/pnt/parasitics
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
	LEAD_PARASITICS=build/signoff/pnt/parasitics $(run_layout) scripts/sram_clock_lead.tcl > $(B)/sram_lead.log 2>&1 || (tail -5 $(B)/sram_lead.log; false)
	@grep "SRAM clock lead" $(B)/sram_lead.log

early: $(B)/3_place.def
	signoff run signoff/pnt.toml --early $<

# Release 1.1: saturation counts, made as an ECO on the released layout
# The patch goes onto a copy of the sources; the copy is synthesized with the released
# settings, and the cones of the new and changed registers are carried into a copy of the
# released routed database. E is the ECO's folder, ES the patched sources, EB its layout.
E := build/eco/saturation
ES := $(E)/src
EB := $(E)/pnt
EC := $(E)/checks
ECO_PATCH := eco/saturation/saturation.patch
ECO_SOURCES := rtl tb model tests doc design.json
ECO_RTL_FILES := $(addprefix $(ES)/,$(RTL_FILES))
ECO_SCRIPTS := flow/eco_route.tcl flow/eco_apply.tcl flow/eco_spares.tcl flow/eco_scan.tcl
ECO_ENV := BUILD_DIR=$(EB) SYNTH_DIR=$(EB) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-saturation eco-source eco-test eco-views eco-release-views eco-picture eco-checks signoff-pnt signoff-saturation \
  eco-integration-tables eco-clock-insertion eco-check-floorplan eco-check-route eco-check-targets eco-scan-flush eco-reset-x eco-equiv eco-sram-lead

eco-saturation: $(EB)/6_final.gds eco-views $(EB)/eco_synth.v

eco-source: $(E)/design.json

$(E)/source.stamp: FORCE
	@mkdir -p $(E)
	@{ echo "patch"; sha256sum $(ECO_PATCH) $$(find $(ECO_SOURCES) -type f -not -path '*/__pycache__/*' | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/design.json: $(E)/source.stamp scripts/eco_design.py
	rm -rf $(ES)
	mkdir -p $(ES)
	cp -r $(ECO_SOURCES) $(ES)/
	patch -s -p1 -d $(ES) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ES) $@

# model tests and the testbench on the patched sources
eco-test: $(E)/design.json
	cd $(ES) && python3 model/test_model.py
	signoff run signoff/pnt_saturation.toml --only lock,design,bench --out $(E)/bench $(SIGNOFF_FLAGS)

# synthesis of the patched RTL with the released settings
$(EB)/synth.stamp: $(E)/design.json FORCE
	@mkdir -p $(EB)
	@{ echo "lanes=$(LANES) threads=$(THREADS)"; sha256sum $(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILE) $(SYNTH_SDC_FILE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EB)/synth.v: $(EB)/synth.stamp
	$(ECO_ENV) $(run_synthesis) > $(EB)/synth.log 2>&1 || (tail -20 $(EB)/synth.log; false)
	@$(synthesis_summary) $(EB)/synth.log

# the registers that the patch adds or changes, and their cones
$(EB)/targets.txt: $(B)/synth.v $(EB)/synth.v eco/saturation/registers.txt scripts/eco_targets.py
	python3 scripts/eco_targets.py $(B)/synth.v $(EB)/synth.v eco/saturation/registers.txt $@

$(EB)/cones.txt: $(EB)/targets.txt flow/eco_cones.tcl
	ECO_NETLIST=$(EB)/synth.v ECO_TARGETS=$< ECO_CONES=$@ BUILD_DIR=$(EB) $(run_layout) flow/eco_cones.tcl > $(EB)/cones.log 2>&1 || (tail -20 $(EB)/cones.log; false)
	@tail -1 $(EB)/cones.log

# The ECO netlist: the released synthesized netlist with the same cone swap. Starting
# utilization is measured on it.
$(EB)/eco_synth.v: $(B)/synth.v $(EB)/cones.txt flow/eco_netlist.tcl flow/eco_apply.tcl
	ECO_BASE_NETLIST=$(B)/synth.v BUILD_DIR=$(EB) $(run_layout) flow/eco_netlist.tcl > $(EB)/eco_netlist.log 2>&1 || (tail -20 $(EB)/eco_netlist.log; false)

# cone swap, spares, clock tree, scan chains and routing on a copy of the released database
$(EB)/eco_route.stamp: $(B)/6_final.odb $(EB)/cones.txt FORCE
	$(call stamp,$(B)/6_final.odb $(B)/scan_chains.txt $(EB)/cones.txt $(SETTINGS) $(ECO_SCRIPTS))

$(EB)/7_eco_route.odb: $(EB)/eco_route.stamp
	ECO_BASE=$(B)/6_final.odb BUILD_DIR=$(EB) $(run_layout) flow/eco_route.tcl > $(EB)/eco_route.log 2>&1 || (tail -20 $(EB)/eco_route.log; false)

# repair on the ECO's own extraction, in rounds until clean
$(EB)/eco_repair.stamp: $(EB)/7_eco_route.odb FORCE
	$(call stamp,$(EB)/7_eco_route.odb $(SETTINGS) flow/eco_repair.tcl $(FLOW_HOOKS)/eco/repair.tcl)

$(EB)/5_route.odb: $(EB)/eco_repair.stamp
	BUILD_DIR=$(EB) $(run_layout) flow/eco_repair.tcl > $(EB)/eco_repair.log 2>&1 || (tail -20 $(EB)/eco_repair.log; false)
	cat $(EB)/eco_route.log $(EB)/eco_repair.log > $(EB)/route.log

# fill, final database and GDS, as in the released flow
$(EB)/finish.stamp: $(EB)/5_route.odb FORCE
	$(call stamp,$(EB)/5_route.odb $(SETTINGS) flow/finish.tcl scripts/sram_clock_lead.tcl)

$(EB)/6_final.odb: $(EB)/finish.stamp
	BUILD_DIR=$(EB) $(run_layout) flow/finish.tcl > $(EB)/finish.log 2>&1 || (tail -20 $(EB)/finish.log; false)

$(EB)/6_final.def $(EB)/6_final.v: $(EB)/6_final.odb

$(EB)/gds.stamp: $(EB)/6_final.def FORCE
	$(call stamp,$(EB)/6_final.def scripts/def_to_gds.py)

$(EB)/6_final.gds: $(EB)/gds.stamp
	klayout -zz -r scripts/def_to_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(EB)/6_final.def -rd gds_file=$@ > $(EB)/gds.log 2>&1 || (tail -20 $(EB)/gds.log; false)

# hand-off views of release 1.1: the abstract and the Liberty views are committed in views/ as
# pnt_saturation*, and the netlist and SPEF stay in the build folder
eco-views: $(EB)/release/pnt_saturation.lef $(EB)/release/pnt_saturation_SS.lib $(EB)/release/pnt_saturation_FF.lib

$(EB)/views.stamp: $(EB)/6_final.odb FORCE
	$(call stamp,$(EB)/6_final.odb $(SETTINGS) flow/pnt_scan_shift.sdc flow/views.tcl)

$(EB)/views/pnt.lef: $(EB)/views.stamp
	BUILD_DIR=$(EB) $(run_layout) flow/views.tcl > $(EB)/views.log 2>&1 || (tail -20 $(EB)/views.log; false)

$(EB)/liberty.stamp: $(EB)/6_final.odb FORCE
	$(call stamp,$(EB)/6_final.odb $(SETTINGS) flow/liberty.tcl)

$(EB)/views/pnt_%.lib: $(EB)/liberty.stamp
	LIBERTY_CORNER=$* BUILD_DIR=$(EB) $(run_layout) flow/liberty.tcl > $(EB)/liberty_$*.log 2>&1 || (tail -20 $(EB)/liberty_$*.log; false)

# Copies under the released names, which sign-off compares with the committed views.
$(EB)/release/pnt_saturation.lef: $(EB)/views/pnt.lef
	@mkdir -p $(EB)/release
	cp $< $@

$(EB)/release/pnt_saturation_%.lib: $(EB)/views/pnt_%.lib
	@mkdir -p $(EB)/release
	cp $< $@

eco-release-views: eco-views
	cp $(EB)/release/pnt_saturation.lef $(EB)/release/pnt_saturation_SS.lib $(EB)/release/pnt_saturation_FF.lib views/
	cp flow/pnt_func.sdc views/pnt_saturation_func.sdc
	cp flow/pnt_scan_shift.sdc views/pnt_saturation_scan_shift.sdc

eco-picture: $(EB)/pnt_layout.png $(EB)/eco_map.png

$(EB)/eco_map.png: $(EB)/6_final.def $(EB)/targets.txt scripts/eco_map.py
	klayout -zz -r scripts/eco_map.py -rd def_file=$< -rd targets_file=$(EB)/targets.txt -rd png_file=$@ > $(EB)/eco_map.log 2>&1

eco-clock-insertion: $(EB)/views/pnt_SS.lib $(EB)/views/pnt_FF.lib
	for corner in SS FF; do \
	  CORNER=$$corner SPEF=$(EB)/views/pnt_$$corner.spef BUILD_DIR=$(EB) $(run_layout) scripts/clock_insertion.tcl | grep "^insertion" || exit 1; \
	done

eco-integration-tables: $(EB)/6_final.def
	TABLES_DEF=$< openroad -no_init -exit scripts/integration_tables.tcl

$(EB)/pnt_layout.png: $(EB)/6_final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(EB)/picture.log 2>&1

# The project's own checks on release 1.1, with their results in $(EC). The recipes of the
# released checks run with the ECO's folders and sources in place of 1.0's.
eco-checks: eco-sram-lead eco-check-route eco-check-targets eco-scan-flush eco-reset-x eco-equiv

eco-check-floorplan: $(EB)/6_final.def
	@mkdir -p $(EC)
	CHECK_DEF=$< openroad -no_init -exit scripts/check_floorplan.tcl > $(EC)/check_floorplan.log 2>&1 || (cat $(EC)/check_floorplan.log; false)
	@tail -1 $(EC)/check_floorplan.log

eco-check-route: $(EB)/5_route.odb
	@mkdir -p $(EC)
	BUILD_DIR=$(EB) ROUTE_LOG_READER=$(ROUTE_LOG_READER) $(run_layout) scripts/check_route.tcl > $(EC)/check_route.log 2>&1 \
	  || (grep -E "^(PASS|OPEN|FAIL) |^[0-9]+ passed|ERROR|Error" $(EC)/check_route.log; false)
	@grep -E "^(PASS|OPEN|FAIL) |^[0-9]+ passed" $(EC)/check_route.log

eco-check-targets: $(EB)/6_final.def $(EB)/eco_synth.v
	@mkdir -p $(EC)
	CHECK_DEF=$< SYNTH_NETLIST=$(EB)/eco_synth.v openroad -no_init -exit scripts/check_targets.tcl > $(EC)/check_targets.log 2>&1 \
	  || (grep -E "^(PASS|FAIL) |^[0-9]+ passed|ERROR|Error" $(EC)/check_targets.log; false)
	@grep -E "^(PASS|FAIL) |^[0-9]+ passed" $(EC)/check_targets.log

eco-scan-flush: $(EB)/6_final.v
	python3 scripts/scan_flush.py $< $(EB)/scan_chains.txt $(EC)/scan_flush
	$(call simulate_netlist,scan_flush_tb,$(EC)/scan_flush/files.f,$(EC)/scan_flush/simulation.log) \
	  || (tail -25 $(EC)/scan_flush/simulation.log; false)
	@grep -q "^SCAN FLUSH PASS" $(EC)/scan_flush/simulation.log || (tail -25 $(EC)/scan_flush/simulation.log; false)
	@grep -E "^chain|^SCAN FLUSH" $(EC)/scan_flush/simulation.log

eco-reset-x: $(EB)/6_final.v
	python3 scripts/reset_x.py $< $(EC)/reset_x
	$(call simulate_netlist,reset_x_tb,$(EC)/reset_x/files.f,$(EC)/reset_x/simulation.log) \
	  || (tail -25 $(EC)/reset_x/simulation.log; false)
	@grep -q "^RESET X PASS" $(EC)/reset_x/simulation.log || (tail -25 $(EC)/reset_x/simulation.log; false)
	@grep -E "cycles|answered|^RESET X" $(EC)/reset_x/simulation.log

# The routed ECO netlist against the patched RTL, guided by the whole resynthesis.
eco-equiv: private B := $(EB)
eco-equiv: private RTL_FILES := $(ECO_RTL_FILES)
eco-equiv: $(EB)/6_final.v $(EB)/synth.v
	$(call prove_equivalence,$<,$(EC)/equiv)

eco-sram-lead: $(EB)/6_final.odb
	LEAD_PARASITICS=build/signoff/pnt_saturation/parasitics BUILD_DIR=$(EB) $(run_layout) scripts/sram_clock_lead.tcl > $(EC)/sram_lead.log 2>&1 || (tail -5 $(EC)/sram_lead.log; false)
	@grep "SRAM clock lead" $(EC)/sram_lead.log

# The whole sign-off run, then the project's own checks; a release adds --release, and a run
# whose figures are to be kept adds --record.
SIGNOFF_FLAGS ?= -j $(THREADS)

signoff: signoff-pnt signoff-saturation

signoff-pnt: $(B)/6_final.gds views check-floorplan
	status=0; signoff run signoff/pnt.toml $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) -k sram-lead check-route check-targets scan-flush reset-x equiv picture && exit $$status

signoff-saturation: eco-saturation eco-check-floorplan
	status=0; signoff run signoff/pnt_saturation.toml $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) -k eco-checks eco-picture && exit $$status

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
	  || (grep -E "^(PASS|FAIL) |^[0-9]+ passed|ERROR|Error" $(C)/check_targets.log; false)
	@grep -E "^(PASS|FAIL) |^[0-9]+ passed" $(C)/check_targets.log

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
