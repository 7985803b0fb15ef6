# Tool commands of the project's own checks, included by the top Makefile after the flow's rules.

# four-state simulation of a netlist with the kit's cell models, specify blocks off:
# $(call simulate_netlist,TOP,FILE_LIST,LOG)
simulate_netlist = $(SIMULATOR) sim -nospecify --top $(1) -f $(2) > $(3) 2>&1

# reader of the router's violation count and the last slack of the route stage's log
ROUTE_LOG_READER := tools/route_log.tcl

# proof of a layout netlist against the RTL, guided by a second synthesis run with its stages:
# $(call prove_equivalence,NETLIST,FOLDER)
EQUIV_BUDGET ?= 3600
prove_equivalence = EQUIV_BUDGET=$(EQUIV_BUDGET) python3 tools/equiv.py $(1) $(B)/synth.v $(2)
