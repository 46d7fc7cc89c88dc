source $::env(PROJECT_FLOW)/../constraints/lde_func.sdc

# scan_en is left free in the layout flow, so that repair also sees the shift paths and fixes their hold;
# sign-off times each mode with its own file, which holds scan_en
unset_case_analysis [get_ports scan_en]
