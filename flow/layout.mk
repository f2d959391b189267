# the top's floorplan reads the routed slice's abstract and slow view
$(BUILD)/$(TOP)/2_floorplan.sha: $(SLICE_LEF) $(SLICE_LIB_SLOW)

# pictures of the placed levels, drawn from the DEF by the open tool's viewer
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit

doc/images/%_place.png: $(BUILD)/%/3_place.def flow/picture.tcl
	@mkdir -p $(@D)
	DESIGN=$* LAYOUT=$< IMAGE=$@ SLICE_LEF=$(SLICE_LEF) $(PICTURE) flow/picture.tcl > $(BUILD)/$*/picture.log

pictures: doc/images/$(SLICE)_place.png doc/images/$(TOP)_place.png

check-floorplan-$(TOP): $(BUILD)/$(TOP)/3_place.odb FORCE
	DESIGN=$(TOP) RESULTS_DIR=$(BUILD)/$(TOP) SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) $(FLOORPLAN_CHECK_RUN)

.PHONY: pictures check-floorplan-$(TOP)
