# hand-off views of the final layout

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast

.PHONY: views
views: $(VIEWS)/lde.gds $(VIEWS)/lde.v $(VIEWS)/lde.spef $(VIEWS)/lde.sdc $(VIEWS)/lde_shift.sdc $(VIEWS)/lde.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lde_$(corner).lib)

$(VIEWS)/lde.gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/lde.v: $(BUILD)/final.def
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.v $@

$(VIEWS)/lde.spef: $(BUILD)/final.def
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.spef $@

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

$(VIEWS)/lde_%.lib: $(BUILD)/final.def $(VIEWS)/views.sdc flow/views.tcl
	VIEW_CORNER=$* ODB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef VIEW_SDC=$(VIEWS)/views.sdc \
	  VIEW_LIB=$@ VIEW_LEF=$(VIEWS)/lde.lef $(PNR_RUN) flow/views.tcl > $(VIEWS)/lde_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/lde_$*.log; exit 1; }

$(VIEWS)/lde.lef: $(VIEWS)/lde_typ.lib
