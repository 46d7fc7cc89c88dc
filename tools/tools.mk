# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# layout, run by the stock flow in place of OpenROAD
PNR_EXE = /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -exit -threads 8

# simulation of netlists: scan shift, four-state and power activity
SIM_RUN = poppy sim -nospecify --threads 4 --build-threads 4

# commands that CI checks for before it starts
TOOL_COMMANDS = signoff gatesyn laypnr poppy eqcheck openroad verilator klayout yosys
export TOOL_COMMANDS

# equivalence of a netlist of the layout with the RTL, the final one unless GATES_DESIGN names another
.PHONY: equivalence
# EQUIV_DESIGN_JSON, EQUIV_SYNTH and EQUIV_WORK name another revision's sources, netlist and folder;
# EQUIV_STAGES_JSON names the sources of the hints, and EQUIV_HINTS=0 leaves them out; EQUIV_RENAMES names a file of
# instance renames for the netlist's copy
equivalence:
	EQUIV_DESIGN_JSON=$(EQUIV_DESIGN_JSON) EQUIV_SYNTH=$(EQUIV_SYNTH) EQUIV_WORK=$(EQUIV_WORK) EQUIV_HINTS=$(EQUIV_HINTS) \
	  EQUIV_STAGES_JSON=$(EQUIV_STAGES_JSON) EQUIV_RENAMES=$(EQUIV_RENAMES) \
	  bash tools/eqcheck/run.sh $(GATES_DESIGN)
