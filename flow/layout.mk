# views of the placed partition for the top, one corner a session, the abstract with the slow one
ABSTRACT_STAGE ?= 3_place
abstract_env = DESIGN=$(SLICE) RESULTS_DIR=$(BUILD)/$(SLICE) VIEWS_DIR=$(SLICE_VIEWS) \
	SDC_FILE=$(CONSTRAINTS)/$(SLICE).sdc ABSTRACT_STAGE=$(ABSTRACT_STAGE)

$(SLICE_LEF) $(SLICE_LIB_SLOW): $(BUILD)/$(SLICE)/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	@mkdir -p $(SLICE_VIEWS)
	$(abstract_env) CORNER=slow $(ROUTER) -log $(SLICE_VIEWS)/slow.log flow/abstract.tcl

$(SLICE_VIEWS)/$(SLICE)_%.lib: $(BUILD)/$(SLICE)/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	@mkdir -p $(SLICE_VIEWS)
	$(abstract_env) CORNER=$* $(ROUTER) -log $(SLICE_VIEWS)/$*.log flow/abstract.tcl

views-slice: $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST)

# the top's floorplan reads the placed slice's abstract and slow view
$(BUILD)/$(TOP)/2_floorplan.sha: $(SLICE_LEF) $(SLICE_LIB_SLOW)

# pictures of the placed levels, drawn from the DEF by the open tool's viewer
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui

doc/images/%_place.png: $(BUILD)/%/3_place.def flow/picture.tcl
	@mkdir -p $(@D)
	DESIGN=$* LAYOUT=$< IMAGE=$@ SLICE_LEF=$(SLICE_LEF) $(PICTURE) flow/picture.tcl > $(BUILD)/$*/picture.log

pictures: doc/images/$(SLICE)_place.png doc/images/$(TOP)_place.png

check-floorplan-$(TOP): $(BUILD)/$(TOP)/3_place.odb FORCE
	DESIGN=$(TOP) RESULTS_DIR=$(BUILD)/$(TOP) SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) $(FLOORPLAN_CHECK_RUN)

.PHONY: views-slice pictures check-floorplan-$(TOP)
