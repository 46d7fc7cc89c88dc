# hand-off views of the final layout

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast

.PHONY: views
views: $(VIEWS)/lde.gds $(VIEWS)/lde.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lde_$(corner).spef) $(VIEWS)/lde.sdc $(VIEWS)/lde_shift.sdc $(VIEWS)/lde.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lde_$(corner).lib)

$(VIEWS)/lde.gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/lde.v: $(BUILD)/final.def
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.v $@

# wires of each corner as the sign-off takes them, extracted by OpenROAD with the kit's rules
VIEW_CAPACITANCE_slow := 1.12
VIEW_CAPACITANCE_typ := 1.0
VIEW_CAPACITANCE_fast := 0.88
$(VIEWS)/lde_%.spef: $(BUILD)/final.def flow/view_spef.tcl
	mkdir -p $(VIEWS)
	DEF=$(BUILD)/final.def SPEF=$@ VIEW_CORNER=$* CAPACITANCE=$(VIEW_CAPACITANCE_$*) openroad -exit -no_init \
	  flow/view_spef.tcl > $(VIEWS)/lde_$*_spef.log 2>&1 || { tail -20 $(VIEWS)/lde_$*_spef.log; exit 1; }

$(VIEWS)/lde.sdc: $(FUNC_SDC)
	mkdir -p $(VIEWS)
	cp $< $@

# the views are timed without the input driver, which the top level gives itself
$(VIEWS)/lde_shift.sdc: $(SHIFT_SDC)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/views.sdc: $(FUNC_SDC)
	mkdir -p $(VIEWS)
	grep -v set_driving_cell $< > $@

$(VIEWS)/lde_%.lib: $(BUILD)/final.def $(VIEWS)/lde_%.spef $(VIEWS)/views.sdc flow/views.tcl
	VIEW_CORNER=$* ODB=$(BUILD)/final.odb SPEF=$(VIEWS)/lde_$*.spef VIEW_SDC=$(VIEWS)/views.sdc \
	  VIEW_LIB=$@ VIEW_LEF=$(VIEWS)/lde.lef $(PNR_RUN) flow/views.tcl > $(VIEWS)/lde_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/lde_$*.log; exit 1; }

$(VIEWS)/lde.lef: $(VIEWS)/lde_typ.lib
