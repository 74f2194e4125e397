# Revisions with the late changes, and the hand-off views, included by the
# Makefile
#
# make handoff              views of the base, into build/handoff/base/
# make handoff REV=eco2     views of the revision with both late changes
# make eco-limits REV=eco2  the statement's limits on a late change, every level
# make designs-eco          designs/*_eco1.json and *_eco2.json for the sign-off

.PHONY: handoff designs-eco designs-eco-current eco-limits eco-limits-selftest eco1-top-gds

REV ?= base
HANDOFF := $(BUILD)/handoff/$(REV)

# The top's own abstract and timing views come from its routed database,
# as a partition's do.
VIEW_STAGE_top ?= 4_route
$(BUILD)/top/views.hash: $(BUILD)/top/$(VIEW_STAGE_top).hash
$(BUILD)/top/views/written: | $(BUILD)/top/$(VIEW_STAGE_top).odb

# Final layout of each level in each revision. A late change leaves the
# levels that it does not touch as they were, so eco1 keeps the base's
# sequencer and eco2 keeps eco1's slice.
LAYOUT_base_slice := $(BUILD)/slice
LAYOUT_base_seq   := $(BUILD)/seq
LAYOUT_base_top   := $(BUILD)/top
LAYOUT_eco1_slice := $(BUILD)/eco/eco1/slice
LAYOUT_eco1_seq   := $(BUILD)/seq
LAYOUT_eco1_top   := $(BUILD)/eco/eco1/top
LAYOUT_eco2_slice := $(BUILD)/eco/eco1/slice
LAYOUT_eco2_seq   := $(BUILD)/eco/eco2/seq
LAYOUT_eco2_top   := $(BUILD)/eco/eco2/top

# The route stage writes its extraction beside its database, and a late
# change's script beside its own.
spef_name = $(if $(filter $(BUILD)/slice $(BUILD)/seq $(BUILD)/top,$(1)),4_route.spef,5_eco.spef)

# Constraints by mode, from the revision's own tree
CONSTRAINTS_base := constraints
CONSTRAINTS_eco1 := $(BUILD)/eco/eco1/tree/constraints
CONSTRAINTS_eco2 := $(BUILD)/eco/eco2/tree/constraints

# Every file as HANDED:SOURCE
handoff_level = \
  tl1_$(1).gds:$(2)/final.gds \
  tl1_$(1).lef:$(2)/views/tl1_$(1).lef \
  $(foreach corner,slow typical fast,tl1_$(1)_$(corner).lib:$(2)/views/tl1_$(1)_$(corner).lib) \
  tl1_$(1).v:$(2)/final.v \
  tl1_$(1).spef:$(2)/$(call spef_name,$(2)) \
  $(foreach mode,func shift,tl1_$(1).$(mode).sdc:$(CONSTRAINTS_$(REV))/tl1_$(1).$(mode).sdc)

HANDOFF_FILES = $(foreach level,$(LEVELS),$(call handoff_level,$(level),$(LAYOUT_$(REV)_$(level)))) \
                north.pins:flow/pin_order/north.pins south.pins:flow/pin_order/south.pins

# The base's views are made by the layout flow, and a revision's partition
# views by its late-change scripts. The top's own views of a revision come
# from its late-change database here.
HANDOFF_NEEDS_base := final-slice final-seq final-top views-slice views-seq views-top
HANDOFF_NEEDS_eco2 := $(BUILD)/eco/eco2/top/views/written

$(BUILD)/eco/eco2/top/views/written: $(BUILD)/eco/eco2/top/final.def flow/views.tcl
	@mkdir -p $(@D)
	grep -v set_driving_cell $(BUILD)/eco/eco2/tree/constraints/tl1_top.func.sdc > $(@D)/tl1_top.sdc
	for corner in slow typical fast; do \
	  LEVEL=tl1_top RESULTS=$(BUILD)/eco/eco2/top SDC=$(@D)/tl1_top.sdc BLOCKS="tl1_slice tl1_seq" \
	    BLOCK_VIEWS="$(BUILD)/eco/eco1/slice/views $(BUILD)/eco/eco2/seq/views" VIEW_CORNER=$$corner \
	    VIEW_DB=$(BUILD)/eco/eco2/top/5_eco.odb VIEW_SDC=$(@D)/tl1_top.sdc VIEWS=$(@D) $(call PNR_RUN,flow/views.tcl) \
	    > $(BUILD)/eco/eco2/top/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/eco/eco2/top/views_$$corner.log; exit 1; }; \
	done
	@touch $@

handoff: $(HANDOFF_NEEDS_$(REV))
	python3 scripts/handoff.py $(HANDOFF) $(REV) $(HANDOFF_FILES)

# design files of the revisions, with their sources in the revision's tree
designs-eco:
	python3 scripts/eco_design_json.py

designs-eco-current:
	python3 scripts/eco_design_json.py --check

# Late change 1 leaves the top's layout as the base's, and its GDS takes the
# changed slices. Like the late changes' scripts, it takes the base's layout
# as built, and is merged again whenever that layout is.
$(BUILD)/eco/eco1/top/final.gds: $(BUILD)/eco/eco1/slice/final.gds flow/gds.py $(BUILD)/top/final.def | $(BUILD)/seq/final.gds
	@mkdir -p $(@D)
	$(GDS_RUN) -r flow/gds.py -rd def_file=$(BUILD)/top/final.def -rd out=$@ \
	  -rd technology_file=$(KIT)/KLayout/asap7.lyt -rd lefs="$(call gds_lefs,top)" \
	  -rd layouts="$(KIT_LAYOUTS) $(BUILD)/eco/eco1/slice/final.gds $(BUILD)/seq/final.gds" > $(@D)/final_gds.log 2>&1 \
	  || { tail -n 20 $(@D)/final_gds.log; exit 1; }

eco1-top-gds: $(BUILD)/eco/eco1/top/final.gds

# The statement's limits on a late change, from each level's final DEF
# against the base's. A partition may gain the ports that the change's RTL
# patch adds to it, and the top none.
NEW_PORTS_eco2_seq := commit_lane_err*
eco_limits_options = --level tl1_$(1) $(if $(filter top,$(1)),--top) \
                     $(foreach port,$(NEW_PORTS_$(REV)_$(1)),--new-port '$(port)')

DEF_eco1_top := $(BUILD)/top/final.def
eco_def = $(or $(DEF_$(REV)_$(1)),$(LAYOUT_$(REV)_$(1))/final.def)

eco-limits:
	@failed=0; \
	$(foreach level,$(LEVELS),python3 scripts/eco_limits.py $(call eco_limits_options,$(level)) \
	  $(BUILD)/$(level)/final.def $(call eco_def,$(level)) || failed=1; ) \
	[ $$failed -eq 0 ]

# The check must pass on a layout against itself and fail on a hand-made
# one that breaks every rule.
eco-limits-selftest: scripts/eco_limits.py
	python3 scripts/eco_limits.py tests/cases/eco_limits_base.def tests/cases/eco_limits_base.def
	! python3 scripts/eco_limits.py --new-port 'commit_lane_err*' tests/cases/eco_limits_base.def \
	  tests/cases/eco_limits_bad.def > $(BUILD)/eco_limits_bad.txt
	for rule in instances outline macros pins clock_tree; do \
	  grep -q "^FAIL  $$rule" $(BUILD)/eco_limits_bad.txt || { echo "no failure of $$rule"; exit 1; }; \
	done
