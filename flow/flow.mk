# Layout of each level, included by the Makefile. Every stage reads the
# database of the one before and writes its own, with a DEF beside it, into
# the level's build folder: 1_floorplan, 2_place, 3_cts, 4_route. The
# partitions come first, since the top places their abstracts.

-include tools/pnr.mk

FLOW_COMMON := flow/common.tcl $(wildcard $(TOOL_HOOKS)/*.tcl)
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
CHECK_RUN   ?= openroad -no_splash -exit

# Views of a partition for the top come from this stage.
VIEW_STAGE ?= 2_place

flow_env = LEVEL=tl1_$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=$(call SDC_func,$(1)) \
           $(if $(filter top,$(1)),BLOCKS="tl1_slice tl1_seq" BLOCK_VIEWS="$(BUILD)/slice/views $(BUILD)/seq/views")

# One stage of one level in the place-and-route tool, its log beside it
define flow_stage
	@echo "$(2) of tl1_$(1)"
	@mkdir -p $(BUILD)/$(1)
	@$(call flow_env,$(1)) $(3) $(call PNR_RUN,$(4)) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

.PHONY: $(LEVELS:%=floorplan-%) $(LEVELS:%=place-%) $(LEVELS:%=cts-%) $(LEVELS:%=route-%) $(LEVELS:%=final-%)
.PHONY: $(LEVELS:%=views-%) $(LEVELS:%=pictures-%) $(LEVELS:%=floorplan-check-%) pictures floorplan-check
.PRECIOUS: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_place.odb $(BUILD)/%/3_cts.odb $(BUILD)/%/4_route.odb

$(LEVELS:%=floorplan-%): floorplan-%: $(BUILD)/%/1_floorplan.odb
$(LEVELS:%=place-%): place-%: $(BUILD)/%/2_place.odb
$(LEVELS:%=cts-%): cts-%: $(BUILD)/%/3_cts.odb
$(LEVELS:%=route-%): route-%: $(BUILD)/%/4_route.odb
$(LEVELS:%=final-%): final-%: $(BUILD)/%/final.def

# floorplan: outline, macros, rows and taps, scan flops, pins, power grid
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v $(FLOW_COMMON) flow/scan_swap.tcl \
    flow/tl1_%/settings.tcl flow/tl1_%/floorplan.tcl flow/tl1_%/pins.tcl flow/tl1_%/pdn.tcl constraints/tl1_%.func.sdc
	$(call flow_stage,$*,1_floorplan,,flow/tl1_$*/floorplan.tcl)

# The top places the partitions' abstracts and reads their timing views.
$(BUILD)/top/1_floorplan.odb: $(BUILD)/slice/views/written $(BUILD)/seq/views/written \
    flow/pin_order/north.pins flow/pin_order/south.pins

# placement with scan stitching, at the slow corner
$(BUILD)/%/2_place.odb: $(BUILD)/%/1_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/tl1_%/settings.tcl
	$(call flow_stage,$*,2_place,,flow/place.tcl)

# clock tree, then setup and hold repair at both corners
$(BUILD)/%/3_cts.odb: $(BUILD)/%/2_place.odb $(FLOW_COMMON) flow/cts.tcl flow/tl1_%/settings.tcl
	$(call flow_stage,$*,3_cts,,flow/cts.tcl)

# global and detailed routing
$(BUILD)/%/4_route.odb: $(BUILD)/%/3_cts.odb $(FLOW_COMMON) flow/route.tcl flow/tl1_%/settings.tcl
	$(call flow_stage,$*,4_route,,flow/route.tcl)

$(BUILD)/%/final.def: $(BUILD)/%/4_route.odb
	cp $(BUILD)/$*/4_route.def $@

# Partition views: the abstract, and one timing view a corner, each written
# in a session of its own from constraints without the driving cells, which
# would count the port's driver into every arc.
$(LEVELS:%=views-%): views-%: $(BUILD)/%/views/written
view_env = VIEW_CORNER=$(2) VIEW_DB=$(BUILD)/$(1)/$(VIEW_STAGE).odb VIEW_SDC=$(BUILD)/$(1)/views/tl1_$(1).sdc VIEWS=$(BUILD)/$(1)/views

$(BUILD)/%/views/written: $(BUILD)/%/$(VIEW_STAGE).odb $(FLOW_COMMON) flow/views.tcl constraints/tl1_%.func.sdc
	@mkdir -p $(BUILD)/$*/views
	grep -v set_driving_cell constraints/tl1_$*.func.sdc > $(BUILD)/$*/views/tl1_$*.sdc
	$(call flow_stage,$*,views_slow,$(call view_env,$*,slow),flow/views.tcl)
	$(call flow_stage,$*,views_typical,$(call view_env,$*,typical),flow/views.tcl)
	$(call flow_stage,$*,views_fast,$(call view_env,$*,fast),flow/views.tcl)
	@touch $@

# Pictures of each stage from its DEF, and the placement's copy in runs/
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	DEF=$(abspath $(BUILD)/$*.def) PICTURE=$(abspath $@) \
	  $(if $(filter top/%,$*),BLOCKS="tl1_slice tl1_seq" BLOCK_VIEWS="$(abspath $(BUILD)/slice/views $(BUILD)/seq/views)") \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*.png.log 2>&1 || { tail -n 20 $(BUILD)/$*.png.log; exit 1; }

$(LEVELS:%=pictures-%): pictures-%: $(BUILD)/%/1_floorplan.png $(BUILD)/%/2_place.png
	cp $(BUILD)/$*/2_place.png runs/tl1_$*_place.png
pictures: $(LEVELS:%=pictures-%)

# Our own check of floorplan and scan targets on the placed design
$(LEVELS:%=floorplan-check-%): floorplan-check-%: $(BUILD)/%/2_place.odb scripts/check_floorplan.tcl
	LEVEL=tl1_$* DEF=$(BUILD)/$*/2_place.def \
	  $(if $(filter top,$*),BLOCKS="tl1_slice tl1_seq" BLOCK_VIEWS="$(BUILD)/slice/views $(BUILD)/seq/views") \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
floorplan-check: $(LEVELS:%=floorplan-check-%)

# The check must fail on a layout that breaks its rules.
floorplan-check-selftest: scripts/check_floorplan.tcl
	! LEVEL=tl1_seq DEF=tests/cases/floorplan_bad_seq.def $(CHECK_RUN) scripts/check_floorplan.tcl
