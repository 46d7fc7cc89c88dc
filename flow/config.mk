PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(PROJECT)/build/lde
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# design
export DESIGN_NAME = lde
export DESIGN_NICKNAME = lde
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(BUILD)/synth.v
export SDC_FILE = $(PROJECT)/flow/lde_flow.sdc
export NUM_CORES = 8

# macros and corners
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

# floorplan
export DIE_AREA = 0 0 2948.4 1965.6
export CORE_AREA = 10.08 11.34 2938.08 1954.26
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/layers.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# scan
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/stitch.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/before_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place.tcl
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export REMOVE_ABC_BUFFERS = 1

# clock tree and repair
export HOLD_SLACK_MARGIN = 0.1
# the sign-off times the slow corner with 12% more wire capacitance than the flow's estimates, which cost the
# long lane product paths up to 0.3 ns, so repairs after the clock tree keep that much in hand
export SETUP_SLACK_MARGIN = 0.3
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 800
export CTS_MAX_SKEW = 0.2
# the sign-off's clock-pin slew limit of 150 ps holds at the typical corner; the tree is built to it at the slow
# corner, so that no leaf needs a larger buffer afterwards
export CTS_MAX_SLEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
export PRE_CTS_TCL = $(PROJECT)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT)/flow/lde_flow.sdc
export PROJECT_FLOW = $(PROJECT)/flow

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/detail_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
