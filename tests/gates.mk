# gate-level checks of the layout's netlist, the final one unless GATES_DESIGN names another DEF or netlist

GATES_DESIGN ?= $(BUILD)/final.def
export SIM_RUN PNR_RUN

.PHONY: scan-shift four-state power

scan-shift:
	bash tests/run_scan_shift.sh $(GATES_DESIGN)

four-state:
	bash tests/run_four_state.sh $(GATES_DESIGN)

power:
	python3 tests/check_power.py $(GATES_DESIGN)

# worst slack of each interface, in each mode and corner, from the layout's own parasitics
.PHONY: port-budgets
port-budgets:
	for corner in slow fast; do for mode in func shift; do \
	  DEF=$(GATES_DESIGN) SPEF=$(GATES_DESIGN:.def=.spef) CORNER=$$corner MODE=$$mode SDC=constraints/lde_$$mode.sdc \
	    $(PNR_RUN) -no_init tests/port_budgets.tcl | grep -E "^(func|shift) " || exit 1; \
	done; done
