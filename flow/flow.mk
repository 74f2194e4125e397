# Layout of each level, included by the Makefile. Every stage reads the
# database of the one before and writes its own, with a DEF beside it, into
# the level's build folder: 1_floorplan, 2_place, 3_cts, 4_route. The
# partitions come first, since the top places their abstracts.
#
# A stage is redone when its stamp (STAGE.hash) changes, not when a file
# gets a newer date. The stamp covers the stage's scripts, settings,
# constraints and command line, and the stamp of the stage before it. That
# stage's database is only an order-only prerequisite.

-include tools/pnr.mk

FLOW_COMMON := flow/common.tcl $(wildcard $(TOOL_HOOKS)/*.tcl)
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
CHECK_RUN   ?= openroad -no_splash -exit
# Sign-off's extractor, for the last setup repair of every level's route
# stage (flow/extract.tcl, flow/timing_eco.tcl)
EXTRACT_RUN ?= openroad -no_splash -exit

# Views of a partition for the top come from this stage, the routed one
# once the partition routes.
VIEW_STAGE_slice ?= 4_route
VIEW_STAGE_seq   ?= 4_route

# GDS: the routed DEF with the kit's cell layouts, and at the top the
# partitions' own GDS
GDS_RUN ?= klayout -b
KIT_LAYOUTS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
gds_lefs = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) \
           $(if $(filter top,$(1)),$(BUILD)/slice/views/tl1_slice.lef $(BUILD)/seq/views/tl1_seq.lef)
gds_layouts = $(KIT_LAYOUTS) $(if $(filter top,$(1)),$(BUILD)/slice/final.gds $(BUILD)/seq/final.gds)

flow_env = LEVEL=tl1_$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=$(call SDC_func,$(1)) \
           $(if $(filter top,$(1)),BLOCKS="tl1_slice tl1_seq" BLOCK_VIEWS="$(BUILD)/slice/views $(BUILD)/seq/views")
view_env = VIEW_CORNER=$(2) VIEW_DB=$(BUILD)/$(1)/$(VIEW_STAGE_$(1)).odb VIEW_SDC=$(BUILD)/$(1)/views/tl1_$(1).sdc VIEWS=$(BUILD)/$(1)/views

# The slice spreads the macros' write-data drivers after placement.
PLACE_SCRIPT_slice := flow/tl1_slice/place.tcl
PLACE_SCRIPT_seq   := flow/place.tcl
PLACE_SCRIPT_top   := flow/place.tcl

# The top's clock tree builds the register clock's far branch by hand.
CTS_SCRIPT_slice := flow/cts.tcl
CTS_SCRIPT_seq   := flow/cts.tcl
CTS_SCRIPT_top   := flow/tl1_top/cts.tcl

# The slice's and the top's routing stages repair the scan enable's nets
# once more at their end, and the slice makes its input hold cells smaller
# where the extracted wires leave them too much hold slack.
ROUTE_SCRIPT_slice := flow/tl1_slice/route.tcl
ROUTE_SCRIPT_seq   := flow/tl1_seq/route.tcl
ROUTE_SCRIPT_top   := flow/tl1_top/route.tcl

# Command line of each stage, for its recipe and its stamp
stage_command     = $(call flow_env,$(1)) $(2) $(call PNR_RUN,$(3))
floorplan_command = $(call stage_command,$(1),,flow/tl1_$(1)/floorplan.tcl)
place_command     = $(call stage_command,$(1),,$(PLACE_SCRIPT_$(1)))
cts_command       = $(call stage_command,$(1),,$(CTS_SCRIPT_$(1)))
route_command     = $(call stage_command,$(1),EXTRACT_RUN="$(EXTRACT_RUN)" EXTRACT_LEFS="$(call gds_lefs,$(1))",$(ROUTE_SCRIPT_$(1)))
final_command     = cp $(BUILD)/$(1)/4_route.def $(BUILD)/$(1)/final.def && $(call gds_command,$(1)) && $(call netlist_command,$(1))
netlist_command   = DEF=$(BUILD)/$(1)/final.def NETLIST_OUT=$(BUILD)/$(1)/final.v LEFS="$(call gds_lefs,$(1))" \
                    $(call PNR_RUN,flow/netlist.tcl) > $(BUILD)/$(1)/final_netlist.log 2>&1 \
                    || { tail -n 20 $(BUILD)/$(1)/final_netlist.log; exit 1; }
gds_command       = $(GDS_RUN) -r flow/gds.py -rd def_file=$(BUILD)/$(1)/final.def -rd out=$(BUILD)/$(1)/final.gds \
                    -rd technology_file=$(KIT)/KLayout/asap7.lyt -rd lefs="$(call gds_lefs,$(1))" \
                    -rd layouts="$(call gds_layouts,$(1))" > $(BUILD)/$(1)/final_gds.log 2>&1 \
                    || { tail -n 20 $(BUILD)/$(1)/final_gds.log; exit 1; }
view_sdc_command  = grep -v set_driving_cell $(call SDC_func,$(1)) > $(BUILD)/$(1)/views/tl1_$(1).sdc
view_command      = $(call stage_command,$(1),$(call view_env,$(1),$(2)),flow/views.tcl)

# One stage of one level in the place-and-route tool, its log beside it
define flow_stage
	@echo "$(2) of tl1_$(1)"
	@mkdir -p $(BUILD)/$(1)
	@$(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# Stamp of a stage from the files among its prerequisites, its command
# lines, the version of the tool and the kit's folder
flow_stamp = $(call stamp,$(filter-out FORCE,$^),'$(1)' "$$($(PNR_VERSION))" '$(FLOW_HOME)')

.PHONY: $(LEVELS:%=floorplan-%) $(LEVELS:%=place-%) $(LEVELS:%=cts-%) $(LEVELS:%=route-%) $(LEVELS:%=final-%)
.PHONY: $(LEVELS:%=views-%) $(LEVELS:%=pictures-%) $(LEVELS:%=floorplan-check-%) pictures floorplan-check
.PHONY: floorplan-check-selftest $(LEVELS:%=clock-report-%)
.PRECIOUS: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_place.odb $(BUILD)/%/3_cts.odb $(BUILD)/%/4_route.odb

$(LEVELS:%=floorplan-%): floorplan-%: $(BUILD)/%/1_floorplan.odb
$(LEVELS:%=place-%): place-%: $(BUILD)/%/2_place.odb
$(LEVELS:%=cts-%): cts-%: $(BUILD)/%/3_cts.odb
$(LEVELS:%=route-%): route-%: $(BUILD)/%/4_route.odb
$(LEVELS:%=final-%): final-%: $(BUILD)/%/final.def

# floorplan: outline, macros, rows and taps, scan flops, pins, power grid.
# Its stamp covers the netlist itself, not the synthesis stamp, so that an
# RTL change that synthesis drops (a simulation check) redoes no layout.
$(LEVELS:%=$(BUILD)/%/1_floorplan.hash): $(BUILD)/%/1_floorplan.hash: $(BUILD)/%/synth.v $(FLOW_COMMON) \
    flow/scan_swap.tcl flow/tl1_%/settings.tcl flow/tl1_%/floorplan.tcl flow/tl1_%/pins.tcl flow/tl1_%/pdn.tcl \
    constraints/tl1_%.func.sdc FORCE
	+$(call flow_stamp,$(call floorplan_command,$*))

$(LEVELS:%=$(BUILD)/%/1_floorplan.odb): $(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.hash | $(BUILD)/%/synth.v
	$(call flow_stage,$*,1_floorplan,$(call floorplan_command,$*))

# The top places the partitions' abstracts and reads their timing views.
$(BUILD)/top/1_floorplan.hash: $(BUILD)/slice/views.hash $(BUILD)/seq/views.hash \
    flow/pin_order/north.pins flow/pin_order/south.pins
$(BUILD)/top/1_floorplan.odb: | $(BUILD)/slice/views/written $(BUILD)/seq/views/written

# placement with scan stitching, at the slow corner
$(LEVELS:%=$(BUILD)/%/2_place.hash): $(BUILD)/%/2_place.hash: $(BUILD)/%/1_floorplan.hash $(FLOW_COMMON) \
    flow/place.tcl flow/scan_stitch.tcl flow/tl1_%/settings.tcl FORCE
	+$(call flow_stamp,$(call place_command,$*))

$(LEVELS:%=$(BUILD)/%/2_place.odb): $(BUILD)/%/2_place.odb: $(BUILD)/%/2_place.hash | $(BUILD)/%/1_floorplan.odb
	$(call flow_stage,$*,2_place,$(call place_command,$*))

# clock tree, then setup and hold repair at both corners
$(LEVELS:%=$(BUILD)/%/3_cts.hash): $(BUILD)/%/3_cts.hash: $(BUILD)/%/2_place.hash $(FLOW_COMMON) \
    flow/cts.tcl flow/tl1_%/settings.tcl FORCE
	+$(call flow_stamp,$(call cts_command,$*))

$(LEVELS:%=$(BUILD)/%/3_cts.odb): $(BUILD)/%/3_cts.odb: $(BUILD)/%/3_cts.hash | $(BUILD)/%/2_place.odb
	$(call flow_stage,$*,3_cts,$(call cts_command,$*))

# global and detailed routing
$(LEVELS:%=$(BUILD)/%/4_route.hash): $(BUILD)/%/4_route.hash: $(BUILD)/%/3_cts.hash $(FLOW_COMMON) \
    flow/route.tcl flow/tl1_%/settings.tcl FORCE
	+$(call flow_stamp,$(call route_command,$*))

$(BUILD)/slice/2_place.hash: flow/tl1_slice/place.tcl

$(BUILD)/top/3_cts.hash: flow/tl1_top/cts.tcl

$(BUILD)/top/4_route.hash: flow/tl1_top/route.tcl flow/tl1_top/scan_enable.tcl flow/timing_eco.tcl flow/extract.tcl \
    flow/tl1_top/port_clocks.tcl flow/hold_trim.tcl
$(BUILD)/seq/4_route.hash: flow/tl1_seq/route.tcl flow/timing_eco.tcl flow/extract.tcl
$(BUILD)/slice/4_route.hash: flow/tl1_slice/route.tcl flow/hold_trim.tcl flow/tl1_slice/slew_fix.tcl flow/tl1_top/scan_enable.tcl \
    flow/timing_eco.tcl flow/extract.tcl

$(LEVELS:%=$(BUILD)/%/4_route.odb): $(BUILD)/%/4_route.odb: $(BUILD)/%/4_route.hash | $(BUILD)/%/3_cts.odb
	$(call flow_stage,$*,4_route,$(call route_command,$*))

$(LEVELS:%=$(BUILD)/%/final.hash): $(BUILD)/%/final.hash: $(BUILD)/%/4_route.hash flow/gds.py flow/netlist.tcl FORCE
	+$(call stamp,$(filter-out FORCE,$^),'$(call final_command,$*)')

$(LEVELS:%=$(BUILD)/%/final.def): $(BUILD)/%/final.def: $(BUILD)/%/final.hash | $(BUILD)/%/4_route.odb
	$(call final_command,$*)

# The top's GDS takes in the partitions' own GDS, so theirs are made first,
# and a partition's new GDS makes the top's again.
$(BUILD)/top/final.hash: $(BUILD)/slice/final.hash $(BUILD)/seq/final.hash
$(BUILD)/top/final.def: | $(BUILD)/slice/final.def $(BUILD)/seq/final.def

# Partition views: the abstract, and one timing view a corner, each written
# in a session of its own from constraints without the driving cells, which
# would count the port's driver into every arc.
$(LEVELS:%=views-%): views-%: $(BUILD)/%/views/written

$(BUILD)/slice/views.hash: $(BUILD)/slice/$(VIEW_STAGE_slice).hash
$(BUILD)/seq/views.hash: $(BUILD)/seq/$(VIEW_STAGE_seq).hash
$(LEVELS:%=$(BUILD)/%/views.hash): $(BUILD)/%/views.hash: $(FLOW_COMMON) flow/views.tcl constraints/tl1_%.func.sdc FORCE
	+$(call flow_stamp,$(call view_sdc_command,$*) $(foreach corner,slow typical fast,$(call view_command,$*,$(corner))))

$(BUILD)/slice/views/written: | $(BUILD)/slice/$(VIEW_STAGE_slice).odb
$(BUILD)/seq/views/written: | $(BUILD)/seq/$(VIEW_STAGE_seq).odb
$(LEVELS:%=$(BUILD)/%/views/written): $(BUILD)/%/views/written: $(BUILD)/%/views.hash
	@mkdir -p $(BUILD)/$*/views
	$(call view_sdc_command,$*)
	$(call flow_stage,$*,views_slow,$(call view_command,$*,slow))
	$(call flow_stage,$*,views_typical,$(call view_command,$*,typical))
	$(call flow_stage,$*,views_fast,$(call view_command,$*,fast))
	@touch $@

# Pictures of each stage from its DEF, and the placement's copy in runs/
PICTURE_STAGES := 1_floorplan 2_place 3_cts 4_route
PICTURES := $(foreach level,$(LEVELS),$(PICTURE_STAGES:%=$(BUILD)/$(level)/%.png))
picture_command = DEF=$(abspath $(BUILD)/$(1).def) PICTURE=$(abspath $(BUILD)/$(1).png) \
  $(if $(filter top/%,$(1)),BLOCKS="tl1_slice tl1_seq" \
  BLOCK_VIEWS="$(abspath $(BUILD)/slice/views $(BUILD)/seq/views)") $(PICTURE_RUN) flow/picture.tcl

# The picture's stamp leaves out the checkout's own path, which the command
# line holds, so that a checkout in another folder keeps the pictures.
$(PICTURES:%=%.hash): $(BUILD)/%.png.hash: $(BUILD)/%.hash flow/picture.tcl FORCE
	+$(call stamp,$(filter-out FORCE,$^),'$(subst $(CURDIR)/,,$(call picture_command,$*))')

$(PICTURES): $(BUILD)/%.png: $(BUILD)/%.png.hash | $(BUILD)/%.odb
	$(call picture_command,$*) > $(BUILD)/$*.png.log 2>&1 || { tail -n 20 $(BUILD)/$*.png.log; exit 1; }

$(LEVELS:%=pictures-%): pictures-%: $(BUILD)/%/1_floorplan.png $(BUILD)/%/2_place.png
	cp $(BUILD)/$*/2_place.png runs/tl1_$*_place.png
pictures: $(LEVELS:%=pictures-%)

# Clock arrival by group of registers on a level's own database, the routed
# one where it exists, else the one behind the tree
clock_stage = $(if $(wildcard $(BUILD)/$(1)/4_route.odb),4_route,3_cts)

$(LEVELS:%=clock-report-%): clock-report-%:
	@test -f $(BUILD)/$*/$(call clock_stage,$*).odb || { echo "no clock tree in $(BUILD)/$* (make cts-$*)"; exit 1; }
	@$(call flow_env,$*) STAGE=$(call clock_stage,$*) $(call PNR_RUN,flow/clock_report.tcl) \
	  > $(BUILD)/$*/clock_report.log 2>&1 || { tail -n 20 $(BUILD)/$*/clock_report.log; exit 1; }
	@echo "tl1_$*, $(call clock_stage,$*)"
	@cat $(BUILD)/$*/reports/clock_arrival.txt

# Our own check of floorplan and scan targets on the placed design, run on
# every call like the other checks
$(LEVELS:%=floorplan-check-%): floorplan-check-%: $(BUILD)/%/2_place.odb scripts/check_floorplan.tcl
	LEVEL=tl1_$* DEF=$(BUILD)/$*/2_place.def \
	  $(if $(filter top,$*),BLOCKS="tl1_slice tl1_seq" BLOCK_VIEWS="$(BUILD)/slice/views $(BUILD)/seq/views") \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
floorplan-check: $(LEVELS:%=floorplan-check-%)

# The check must fail on a layout that breaks its rules.
floorplan-check-selftest: scripts/check_floorplan.tcl
	! LEVEL=tl1_seq DEF=tests/cases/floorplan_bad_seq.def $(CHECK_RUN) scripts/check_floorplan.tcl
