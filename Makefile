include tools/tools.mk
include tests/tests.mk
include tests/gates.mk

BUILD ?= build/lde
RTL ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
FUNC_SDC := constraints/lde_func.sdc
SHIFT_SDC := constraints/lde_shift.sdc
FLOW_SDC := flow/lde_flow.sdc
PICTURE := doc/layout_placed.png
ROUTED_PICTURE := doc/layout_routed.png

ORFS_WORK := $(abspath $(BUILD))/orfs
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/lde/base
REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/lde/base
STAMPS := $(BUILD)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) BUILD=$(abspath $(BUILD)) OPENROAD_EXE=$(PNR_EXE)
WRITE_DEF = ODB=$(1) DEF=$(2) $(PNR_RUN) flow/write_def.tcl > $(2).log 2>&1

SYNTH_INPUTS := $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC) constraints/lde_synth.sdc
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(FLOW_SDC) $(FUNC_SDC) tools/tools.mk flow/config.mk flow/floorplan.tcl \
  flow/tracks.tcl flow/layers.tcl flow/pdn.tcl flow/scan.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(BUILD)/floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/scan.tcl flow/stitch.tcl flow/macro_registers.tcl \
  flow/before_global_place.tcl flow/spares.tcl \
  flow/place.tcl
CTS_INPUTS := $(BUILD)/place.odb flow/config.mk flow/cts.tcl flow/post_cts.tcl flow/scan_ports.tcl flow/port_buffers.tcl \
  $(FLOW_SDC) $(FUNC_SDC)
GRT_INPUTS := $(BUILD)/cts.odb flow/config.mk flow/layers.tcl flow/global_route.tcl
ROUTE_INPUTS := $(BUILD)/grt.odb flow/config.mk flow/detail_route.tcl
ROUTE_ECO_INPUTS := $(BUILD)/route.odb flow/route_eco.tcl flow/extract.tcl flow/layers.tcl flow/global_route.tcl
HOLD_ECO_INPUTS := $(BUILD)/route_eco.odb flow/hold_eco.tcl flow/view_spef.tcl flow/layers.tcl flow/global_route.tcl
FINAL_INPUTS := $(BUILD)/hold_eco.odb flow/config.mk

.PHONY: synth floorplan place cts grt route route-eco hold-eco final gds picture check-floorplan check-route check-insertion early \
  signoff-run signoff FORCE
synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
route-eco: $(BUILD)/route_eco.odb
hold-eco: $(BUILD)/hold_eco.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds
picture: $(PICTURE) $(ROUTED_PICTURE)

check-floorplan: $(BUILD)/place.odb
	python3 tests/check_floorplan.py --def $(BUILD)/place.def --floorplan $(BUILD)/floorplan.def

early: $(BUILD)/place.odb
	signoff run signoff/lde.toml --early $(BUILD)/place.def

# a stage reruns only when the content of its inputs changes
define stamp
@mkdir -p $(@D)
@{ for file in $(filter-out FORCE,$^); do echo "$$file"; cat "$$file"; done; echo '$(RTL)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: $(SYNTH_INPUTS) FORCE
	$(stamp)

$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(stamp)

$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	$(stamp)

$(STAMPS)/grt.sha: $(GRT_INPUTS) FORCE
	$(stamp)

$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	$(stamp)

$(STAMPS)/route_eco.sha: $(ROUTE_ECO_INPUTS) FORCE
	$(stamp)

$(STAMPS)/hold_eco.sha: $(HOLD_ECO_INPUTS) FORCE
	$(stamp)

$(STAMPS)/final.sha: $(FINAL_INPUTS) FORCE
	$(stamp)

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	mkdir -p $(BUILD)
	$(SYNTH_RUN) $@ $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	grep -E "FLOW-040|^wns|^tns" $(BUILD)/synth.log

$(BUILD)/synth.odb: $(BUILD)/synth.v
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_synth.odb $@
	$(call WRITE_DEF,$@,$(BUILD)/synth.def)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha | $(BUILD)/synth.odb
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	$(call WRITE_DEF,$@,$(BUILD)/floorplan.def)

$(BUILD)/place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@
	$(call WRITE_DEF,$@,$(BUILD)/place.def)
	ODB=$@ $(PNR_RUN) flow/timing.tcl > $(BUILD)/place_timing.rpt 2>&1
	grep -E "^(wns|tns|worst)" $(BUILD)/place_timing.rpt

$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@
	$(call WRITE_DEF,$@,$(BUILD)/cts.def)

$(BUILD)/grt.odb: $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

$(BUILD)/route.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(REPORTS)/5_route_drc.rpt $(BUILD)/route_drc.rpt
	cp $(RESULTS)/5_route.odb $@

# the last setup misses, mended on the routed database; the finish reads the result in place of the route's
$(BUILD)/route_eco.odb: $(STAMPS)/route_eco.sha
	cp $(BUILD)/route_drc.rpt $(BUILD)/route_eco_drc.rpt
	ODB=$(BUILD)/route.odb SDC=$(RESULTS)/5_route.sdc OUT_ODB=$@ DRC_REPORT=$(abspath $(BUILD))/route_eco_drc.rpt \
	  PROJECT_FLOW=$(abspath flow) WORK=$(abspath $(BUILD)) $(PNR_RUN) flow/route_eco.tcl > $(BUILD)/route_eco.log 2>&1 || \
	  { tail -20 $(BUILD)/route_eco.log; exit 1; }
	grep -E "^route ECO|^worst slack" $(BUILD)/route_eco.log

# the last hold misses at the fast corner, mended the same way in a session of that corner alone, whose
# constraints take the inputs' driving cell from the fast corner's library
$(BUILD)/hold_eco.odb: $(STAMPS)/hold_eco.sha
	cp $(BUILD)/route_eco_drc.rpt $(BUILD)/hold_eco_drc.rpt
	sed 's/sg13g2_stdcell_slow_1p08V_125C/sg13g2_stdcell_fast_1p32V_m40C/g' $(RESULTS)/5_route.sdc > $(BUILD)/hold_eco.sdc
	ODB=$(BUILD)/route_eco.odb SDC=$(BUILD)/hold_eco.sdc OUT_ODB=$@ DRC_REPORT=$(abspath $(BUILD))/hold_eco_drc.rpt \
	  PROJECT_FLOW=$(abspath flow) WORK=$(abspath $(BUILD)) $(PNR_RUN) flow/hold_eco.tcl > $(BUILD)/hold_eco.log 2>&1 || \
	  { tail -20 $(BUILD)/hold_eco.log; exit 1; }
	grep -E "^hold ECO" $(BUILD)/hold_eco.log

$(BUILD)/final.def: $(STAMPS)/final.sha
	cp $(BUILD)/hold_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.def $@
	cp $(RESULTS)/6_final.spef $(BUILD)/final.spef

$(BUILD)/final.gds: $(BUILD)/final.def
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $@

check-route: $(BUILD)/final.def
	python3 tests/check_route.py --def $(BUILD)/final.def --spef $(BUILD)/final.spef --drc $(BUILD)/hold_eco_drc.rpt --out $(BUILD) \
	  --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) --openroad $(PNR_EXE)

# the base layout unless DESIGN_DEF names another, with the parasitics beside it
DESIGN_DEF ?= $(BUILD)/final.def
check-insertion: $(BUILD)/final.def
	DEF=$(DESIGN_DEF) SPEF=$(DESIGN_DEF:.def=.spef) SDC="func=$(FUNC_SDC) shift=$(SHIFT_SDC)" LIMIT=3.0 \
	  $(PNR_RUN) -no_init tests/check_insertion.tcl > $(dir $(DESIGN_DEF))check_insertion.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|func|shift) " $(dir $(DESIGN_DEF))check_insertion.log; exit $$status

# clock leaves against the fanout limit, with their free sinks; RESERVE_BASE names the layout before an ECO to
# report what it changed
RESERVE_DEF ?= $(BUILD)/final.def
RESERVE ?= 0
RESERVE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,512x64 512x16 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)
.PHONY: check-reserve
check-reserve: $(BUILD)/final.def
	python3 tests/check_clock_reserve.py --def $(RESERVE_DEF) $(foreach lib,$(RESERVE_LIBERTY),--liberty $(lib)) \
	  --clock core_clk --clock ring_clk --unit regfile=u_regfile. --unit shadow=u_shadow. --unit filter=u_map.u_filter. \
	  --reserve $(RESERVE) $(if $(RESERVE_BASE),--base $(RESERVE_BASE)) > $(RESERVE_DEF:.def=_reserve.txt); \
	  status=$$?; grep -v "^  branch" $(RESERVE_DEF:.def=_reserve.txt); exit $$status

# the spare cells kept for the fast-attack change: by unit, type and clock branch, used and unused, their ties and
# places; SPARES_DEF names another layout
SPARES_DEF ?= $(BUILD)/final.def
SPARE_POOLS := u_regfile=u_regfile.cut_threshold[0] u_shadow=u_shadow.cfg[732] u_map=u_map.pass_threshold[0] \
  u_map.u_filter=u_map.u_filter.f9_attack
SPARE_SOURCES := u_regfile=ring_clk u_shadow=u_shadow_gate u_map=u_root_gate u_map.u_filter=u_root_gate
.PHONY: check-spares
check-spares: $(BUILD)/final.def
	cd tests && python3 check_spares.py --def $(abspath $(SPARES_DEF)) $(foreach lib,$(RESERVE_LIBERTY),--liberty $(lib)) \
	  $(foreach lef,$(SRAM_LEF),--macro-lef $(lef)) --clock core_clk --clock ring_clk \
	  $(foreach pool,$(SPARE_POOLS),--pool '$(pool)') $(foreach source,$(SPARE_SOURCES),--source $(source)) > $(abspath $(SPARES_DEF:.def=_spares.txt)); \
	  status=$$?; cat $(abspath $(SPARES_DEF:.def=_spares.txt)); exit $$status

signoff-run: $(BUILD)/final.gds
	signoff run signoff/lde.toml

# both revisions from the checkout to GDS, the sign-off command with the release bars on each, then the project's own
# checks on each layout; any failure fails the target, after every check has run
# one after the other, four cores each: a sign-off of this block held up to 21.4 GB of the machine's 47 GB
# (run 025), so two at once would leave too little margin
SIGNOFF_FLAGS ?= --release -j 4
OWN_CHECKS := check-insertion check-reserve check-spares check-floorplan scan-shift four-state power equivalence
.PHONY: signoff-base signoff-eco
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-base: $(BUILD)/final.gds
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/lde.toml $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

signoff-eco: $(BUILD)/final.gds
	status=0; \
	$(MAKE) --no-print-directory eco-synth eco-gds eco-views || status=1; \
	signoff run signoff/lde_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# cells vanish from the drawing below some 1200 pixels, so it is drawn large and then reduced
$(PICTURE): $(BUILD)/place.odb flow/picture.tcl
	DEF=$(BUILD)/place.def IMAGE=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	  > $(BUILD)/place.png.log 2>&1
	convert $(BUILD)/place.png -resize 800x -colors 16 $@

$(ROUTED_PICTURE): $(BUILD)/final.def flow/picture_routed.tcl
	DEF=$(BUILD)/final.def IMAGE=$(BUILD)/final.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_routed.tcl \
	  > $(BUILD)/final.png.log 2>&1
	convert $(BUILD)/final.png -resize 800x -colors 32 $@
include flow/views.mk
include eco/eco.mk
