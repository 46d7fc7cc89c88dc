# the fast-attack ECO revision: its sources are a copy of the base's RTL, model, bench and cases with the
# patches in eco/ applied, and its layout is the base's final database with a netlist patch made in metal alone on
# the base's spare cells (ECO_METAL=1, the release's revision), or placed and routed as new cells (ECO_METAL=0,
# the fallback, which release 1.0 shipped)
ECO_METAL ?= 1

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_ORFS_WORK := $(abspath $(ECO_BUILD))/orfs
ECO_RESULTS := $(ECO_ORFS_WORK)/results/ihp-sg13g2/lde/eco
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ECO_ORFS_WORK) BUILD=$(abspath $(BUILD)) OPENROAD_EXE=$(PNR_EXE) FLOW_VARIANT=eco
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(RTL))
# the metal-only change is synthesized onto the spare cells' types (doc/floorplan.rst, "Spare cells"): the spare
# types without the delay cell and diode, which repair alone uses, the scan flop's functional twin and the clock
# gate; the placement ECO takes the whole library, as in release 1.0
ECO_SYNTH_CELLS := sg13g2_inv_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a22oi_1 \
  sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_tiehi sg13g2_tielo sg13g2_dfrbpq_1 sg13g2_slgcp_1
ECO_LAYOUT_SCRIPT := $(if $(filter 1,$(ECO_METAL)),eco/metal_only.tcl,eco/eco_layout.tcl)
# the netlist that the patch takes the changed cones from: for the metal-only change the ECO RTL synthesized onto
# the spare types, for the placement ECO the whole library's netlist, which the sign-off also proves the layout to
ECO_PATCH_NETLIST := $(if $(filter 1,$(ECO_METAL)),$(ECO_BUILD)/synth_spares.v,$(ECO_BUILD)/synth.v)

.PHONY: eco-source eco-synth eco-patch eco-layout eco-final eco-gds eco-views eco-checks eco-bench

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/synth.v $(ECO_PATCH_NETLIST)
eco-patch: $(ECO_BUILD)/edits.tcl
eco-layout: $(ECO_BUILD)/eco.odb
eco-final: $(ECO_BUILD)/final.def
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_STAMPS)/source.sha: $(ECO_PATCHES) eco/source.py $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv) design.json FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/source.py $(ECO_SRC)

# the change's new registers, which both revisions put on spare flops of named clock nets (in metal, or in the
# place and chain link of the spare in the placement ECO), so that synthesis gives them no clock gate of their
# own and builds their enables in logic
ECO_UNGATED := u_map.pass_fast_threshold u_map.u_filter.f9_fast u_regfile.fast_threshold

# the ECO RTL, synthesized by the base's script onto the base's cells: the netlist that the sign-off proves the
# layout equal to, whose unchanged units have the base's structure
$(ECO_BUILD)/synth.v: $(ECO_SRC)/design.json tools/synth.tcl tools/tools.mk $(FUNC_SDC) constraints/lde_synth.sdc eco/eco.mk
	SYNTH_UNGATED="$(ECO_UNGATED)" $(SYNTH_RUN) $@ $(ECO_RTL) > $(ECO_BUILD)/synth.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/synth.log; exit 1; }

# the ECO RTL synthesized onto the spare types, from which the metal-only patch takes the changed cones
$(ECO_BUILD)/synth_spares.v: $(ECO_SRC)/design.json tools/synth.tcl tools/tools.mk $(FUNC_SDC) constraints/lde_synth.sdc \
  eco/eco.mk
	SYNTH_CELLS="$(ECO_SYNTH_CELLS)" SYNTH_UNGATED="$(ECO_UNGATED)" \
	  $(SYNTH_RUN) $@ $(ECO_RTL) > $(ECO_BUILD)/synth_spares.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/synth_spares.log; exit 1; }

# the base layout's netlist, fillers included, and the patch between the two
$(ECO_BUILD)/base.v: $(BUILD)/final.def eco/write_netlist.tcl
	mkdir -p $(ECO_BUILD)
	ODB=$(BUILD)/final.odb NETLIST=$@ $(PNR_RUN) eco/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# the patch's Python, with the SAT solver that proves each net it takes from the base and each end it reaches
ECO_PYTHON := $(BUILD)/python/bin/python3
$(ECO_PYTHON):
	python3 -m venv --system-site-packages $(BUILD)/python
	$(BUILD)/python/bin/pip install --quiet python-sat==1.8.dev14

# loads that eco/readback.tcl adds to register outputs, which the patch keeps room for under the fanout limit
ECO_READBACK_LOADS := u_ring_node.access_address[0]=2 u_ring_node.access_address[1]=2 \
  $(foreach bit,2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_ring_node.access_address[$(bit)]=1) \
  u_ring_node.in_packet=1 u_ring_node.byte_index[0]=1 u_ring_node.byte_index[1]=1 u_ring_node.write=1 \
  u_ring_node.serve=1 $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11,u_regfile.fast_threshold[$(bit)]=1)

# the prover on small netlists, one of them a decode that random words take for equal
$(ECO_BUILD)/proof_test.log: eco/test_cone_proof.py eco/cone_proof.py eco/netlist_patch.py | $(ECO_PYTHON)
	mkdir -p $(ECO_BUILD)
	$(ECO_PYTHON) eco/test_cone_proof.py > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/base.v $(ECO_PATCH_NETLIST) eco/netlist_patch.py eco/cone_proof.py \
  $(ECO_BUILD)/proof_test.log | $(ECO_PYTHON)
	$(ECO_PYTHON) eco/netlist_patch.py --base $(ECO_BUILD)/base.v --eco $(ECO_PATCH_NETLIST) --liberty $(ECO_LIBERTY) \
	  --positions $(BUILD)/final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(if $(filter 1,$(ECO_METAL)),--spares) --bias u_ring_node.access_address=0x0025,0x0026 --leave u_ring_node.ring_out_data \
	  $(foreach load,$(ECO_READBACK_LOADS),--reserve '$(load)') --tcl $@ --report $(ECO_BUILD)/patch.rpt > $(ECO_BUILD)/patch.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/patch.log; exit 1; }
	grep -E "^(new|changed|base|cells)" $(ECO_BUILD)/patch.rpt

# the patch made on the base's final database, in metal on its spares or as new cells placed, and routed; then the
# stock final report and GDS as a flow variant
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/edits.tcl $(ECO_LAYOUT_SCRIPT) eco/readback.tcl $(BUILD)/final.def flow/lde_flow.sdc \
  flow/layers.tcl flow/global_route.tcl
	mkdir -p $(ECO_RESULTS)
	BASE_ODB=$(BUILD)/final.odb EDITS=$(ECO_BUILD)/edits.tcl OUT_ODB=$@ ECO_BUILD=$(ECO_BUILD) \
	  FLOW_SDC=$(FLOW_SDC) PROJECT_FLOW=$(abspath flow) PROJECT_ECO=$(abspath eco) $(PNR_RUN) $(ECO_LAYOUT_SCRIPT) \
	  > $(ECO_BUILD)/layout.log 2>&1 || { tail -20 $(ECO_BUILD)/layout.log; exit 1; }
	grep -E "^(ECO cells|nets rerouted|fallback: [0-9]|metal-only: (spare cells used|cells added))|violations\.$$" $(ECO_BUILD)/layout.log | tail -6

$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco.odb
	cp $(ECO_BUILD)/eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	# the base's constraints may take a spare flop as a clock's mean arrival; where the placement ECO removed it, the
	# register in its place and on its leaf stands in
	grep "^fallback: .* takes " $(ECO_BUILD)/layout.log | tr -d '\\' | while read -r word register takes spare rest; do \
	  sed -i "s|{$$spare/|{$$register/|g" $(ECO_RESULTS)/5_route.sdc; done
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) do-6_final.sdc do-6_report
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.spef $(ECO_BUILD)/final.spef
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def
	$(ORFS_ECO) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

# hand-off views of the ECO layout, made as the base's are
ECO_VIEWS := $(ECO_BUILD)/views
eco-views: $(ECO_VIEWS)/lde.gds $(ECO_VIEWS)/lde.v $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/lde_$(corner).spef) $(ECO_VIEWS)/lde.sdc $(ECO_VIEWS)/lde_shift.sdc $(ECO_VIEWS)/lde.lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/lde_$(corner).lib)

$(ECO_VIEWS)/lde.gds: $(ECO_BUILD)/final.gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/lde.v: $(ECO_BUILD)/final.def
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_VIEWS)/lde_%.spef: $(ECO_BUILD)/final.def flow/view_spef.tcl
	mkdir -p $(ECO_VIEWS)
	DEF=$(ECO_BUILD)/final.def SPEF=$@ VIEW_CORNER=$* CAPACITANCE=$(VIEW_CAPACITANCE_$*) openroad -exit -no_init \
	  flow/view_spef.tcl > $(ECO_VIEWS)/lde_$*_spef.log 2>&1 || { tail -20 $(ECO_VIEWS)/lde_$*_spef.log; exit 1; }

$(ECO_VIEWS)/lde.sdc: $(FUNC_SDC)
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/lde_shift.sdc: $(SHIFT_SDC)
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/views.sdc: $(FUNC_SDC)
	mkdir -p $(ECO_VIEWS)
	grep -v set_driving_cell $< > $@

$(ECO_VIEWS)/lde_%.lib: $(ECO_BUILD)/final.def $(ECO_VIEWS)/lde_%.spef $(ECO_VIEWS)/views.sdc flow/views.tcl
	VIEW_CORNER=$* ODB=$(ECO_BUILD)/final.odb SPEF=$(ECO_VIEWS)/lde_$*.spef VIEW_SDC=$(ECO_VIEWS)/views.sdc \
	  VIEW_LIB=$@ VIEW_LEF=$(ECO_VIEWS)/lde.lef $(PNR_RUN) flow/views.tcl > $(ECO_VIEWS)/lde_$*.log 2>&1 \
	  || { tail -20 $(ECO_VIEWS)/lde_$*.log; exit 1; }
	$(VIEW_HEADER) $@ $(if $(filter typ,$*),$(ECO_VIEWS)/lde.lef)

$(ECO_VIEWS)/lde.lef: $(ECO_VIEWS)/lde_typ.lib

# the ECO configuration's function checks, which CI runs
eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/lde_eco.toml -D eco=$(ECO_BUILD) --only lock,design,bench -j 4 --out build/signoff/eco_bench

# the project's own checks on the ECO layout
ECO_CHECKS := eco-check-insertion eco-check-reserve eco-check-spares eco-check-floorplan eco-scan-shift eco-four-state eco-power \
  eco-equivalence $(if $(filter 0,$(ECO_METAL)),eco-check-fallback)
.PHONY: $(ECO_CHECKS) eco-check-fallback

eco-checks:
	status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

eco-check-insertion: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory check-insertion DESIGN_DEF=$(ECO_BUILD)/final.def

eco-check-reserve: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory check-reserve RESERVE_DEF=$(ECO_BUILD)/final.def RESERVE_BASE=$(BUILD)/final.def

# the placement ECO's new registers, each in the place, clock leaf and scan link of a spare flop that it took
eco-check-fallback: $(ECO_BUILD)/final.def
	python3 tests/check_fallback_leaves.py --def $(ECO_BUILD)/final.def --base $(BUILD)/final.def \
	  $(foreach lib,$(RESERVE_LIBERTY),--liberty $(lib)) --clock core_clk --clock ring_clk > $(ECO_BUILD)/fallback_leaves.txt; \
	  status=$$?; cat $(ECO_BUILD)/fallback_leaves.txt; exit $$status

eco-check-spares: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(ECO_BUILD)/final.def

eco-check-floorplan: $(ECO_BUILD)/final.def
	python3 tests/check_floorplan.py --def $(ECO_BUILD)/final.def --floorplan $(BUILD)/floorplan.def

eco-scan-shift eco-four-state eco-power: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory $(@:eco-%=%) GATES_DESIGN=$(ECO_BUILD)/final.def

# the metal-only layout's spare flops are checked under the names of the registers that they hold
eco-equivalence: $(ECO_BUILD)/final.def
	python3 eco/spare_names.py $(ECO_BUILD)/patch.rpt $(ECO_PATCH_NETLIST) > $(ECO_BUILD)/spare_names.txt
	$(MAKE) --no-print-directory equivalence GATES_DESIGN=$(ECO_BUILD)/final.def EQUIV_DESIGN_JSON=$(ECO_SRC)/design.json \
	  EQUIV_SYNTH=$(BUILD)/synth.v EQUIV_WORK=$(ECO_BUILD)/equivalence \
	  EQUIV_STAGES_JSON=design.json EQUIV_RENAMES=$(abspath $(ECO_BUILD)/spare_names.txt)

# where the ECO's cells landed (red) on the standard-cell density of the ECO layout, for doc/eco.rst: for the
# metal-only revision the spares that it took (red) and those left (green), for the placement ECO its new cells
ECO_PICTURE := $(if $(filter 1,$(ECO_METAL)),doc/eco_spares.png,doc/eco_placed.png)
SRAM_LEF := $(foreach macro,512x64 512x16 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)
.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)
$(ECO_PICTURE): $(ECO_BUILD)/final.def eco/picture.py
	python3 eco/picture.py --def $(ECO_BUILD)/final.def --edits $(ECO_BUILD)/edits.tcl --macro-lef $(SRAM_LEF) \
	  $(if $(filter 1,$(ECO_METAL)),--spares-used $(ECO_BUILD)/spares_used.rpt) --out $(ECO_BUILD)/placed.ppm
	convert $(ECO_BUILD)/placed.ppm -colors 16 $@

# a metal-only trial on the base with spares: two spare inverters in series take one load of a register, and the
# second is renamed; the frozen check alone then shows how the sign-off matches cells against the base
SPARE_TRIAL := build/spare_trial
.PHONY: spare-trial
spare-trial: $(BUILD)/final.def eco/spare_trial.tcl
	rm -rf $(SPARE_TRIAL)
	mkdir -p $(SPARE_TRIAL)
	BASE_ODB=$(BUILD)/final.odb TRIAL_DIR=$(SPARE_TRIAL) PROJECT_FLOW=$(abspath flow) $(PNR_RUN) eco/spare_trial.tcl \
	  > $(SPARE_TRIAL)/trial.log 2>&1 || { tail -20 $(SPARE_TRIAL)/trial.log; exit 1; }
	grep "^trial:" $(SPARE_TRIAL)/trial.log
	signoff run signoff/lde_spare_trial.toml --only frozen -v --out build/signoff/spare_trial
