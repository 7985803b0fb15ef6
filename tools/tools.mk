# Tool commands of the PNT flow. The rest of the project names only the steps.

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesis: tools/synth.tcl reads TOP, LANES, RTL_FILES, SDC_FILE, SYNTH_DIR and THREADS
run_synthesis = $(SYNTHESIS) tools/synth.tcl

# the same synthesis with the hierarchy kept, for the cells of each unit
run_unit_synthesis = $(SYNTHESIS) tools/synth_units.tcl

# layout stages: one session per script, with a fixed thread count so that runs repeat
run_layout = $(LAYOUT) -threads $(THREADS) -exit

# Stage hooks in tools/hooks/STAGE.tcl hold the commands that only this layout tool has.
FLOW_HOOKS := tools/hooks

tool_versions = $(SYNTHESIS) --version; $(LAYOUT) -version; $(SIMULATOR) --version; $(EQUIVALENCE) --version

# the synthesis log's line with cells, registers and the slack expected after layout
synthesis_summary = grep -h "\[FLOW-040\]"

# every tool that the flow and the checks call; a missing one fails before any step
TOOL_COMMANDS := $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE) signoff verilator yosys openroad sta klayout python3

.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
