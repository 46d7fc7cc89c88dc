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
