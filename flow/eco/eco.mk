# Late changes: the revision trees, their synthesis and equivalence, and the
# ECO scripts on the base's routed databases. Included by the Makefile.
#
# make eco-tree REV=eco1         the committed tree with the revision's patches
# make eco-synth-LEVEL REV=eco1  synthesis of the revision's RTL
# make eco-equiv-LEVEL REV=eco1  that netlist proved equal to the revision's RTL
# make eco1-slice, eco2-seq, eco2-top   the ECO scripts, then GDS, netlist and views
# make eco-equiv-final-LEVEL     the ECO's netlist proved equal to the revision's RTL
#
# The eco1 revision changes the slice alone, and eco2 adds the sequencer and
# the top to it, so eco2's slice is eco1's.

ECO_REVS   := eco1 eco2
ECO_BUILD  := $(BUILD)/eco
ECO_PARTS  := Makefile rtl doc model tb constraints designs scripts flow tools signoff tests
ECO_REV_slice := eco1
ECO_REV_seq   := eco2
ECO_REV_top   := eco2

eco_patches = $(sort $(wildcard eco/eco1/*.patch)) $(if $(filter eco2,$(1)),$(sort $(wildcard eco/eco2/*.patch)))
eco_tree    = $(ECO_BUILD)/$(1)/tree
eco_make    = $(MAKE) --no-print-directory -C $(call eco_tree,$(1)) BUILD=$(abspath $(ECO_BUILD)/$(1)/build)
eco_rev     = $(or $(filter $(ECO_REVS),$(REV)),$(error REV must be one of $(ECO_REVS)))

.PHONY: eco-tree $(LEVELS:%=eco-synth-%) $(LEVELS:%=eco-equiv-%) $(LEVELS:%=eco-equiv-final-%)
.PHONY: eco1-slice eco2-seq eco2-top

# The tree is made afresh from HEAD on every call. Its stages keep their
# stamps in build/eco/REV/build, so only changed content is built again.
eco-tree:
	rm -rf $(call eco_tree,$(eco_rev))
	mkdir -p $(call eco_tree,$(eco_rev))
	git archive HEAD $(ECO_PARTS) | tar -x -C $(call eco_tree,$(eco_rev))
	for patch in $(call eco_patches,$(eco_rev)); do \
	  patch -d $(call eco_tree,$(eco_rev)) -p1 -s --no-backup-if-mismatch < $$patch; \
	done

$(LEVELS:%=eco-synth-%): eco-synth-%: eco-tree
	$(call eco_make,$(eco_rev)) synth-$*

$(LEVELS:%=eco-equiv-%): eco-equiv-%: eco-synth-%
	$(call eco_make,$(eco_rev)) equiv-$*

# ECO scripts on the routed database of the base
eco_base = $(if $(filter top,$(2)),$(ECO_BUILD)/$(1)/top/4_base.odb,$(BUILD)/$(2)/4_route.odb)
eco_env  = LEVEL=tl1_$(2) RESULTS=$(ECO_BUILD)/$(1)/$(2) BASE_DB=$(call eco_base,$(1),$(2)) SDC=$(call eco_tree,$(1))/$(call SDC_func,$(2)) \
          $(if $(filter top,$(2)),BLOCKS="tl1_slice tl1_seq" \
          BLOCK_VIEWS="$(ECO_BUILD)/eco1/slice/views $(ECO_BUILD)/eco2/seq/views")

eco_lefs    = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) \
              $(if $(filter top,$(1)),$(ECO_BUILD)/eco1/slice/views/tl1_slice.lef $(ECO_BUILD)/eco2/seq/views/tl1_seq.lef)
eco_layouts = $(KIT_LAYOUTS) $(if $(filter top,$(1)),$(ECO_BUILD)/eco1/slice/final.gds $(ECO_BUILD)/eco2/seq/final.gds)

# The database, then the DEF, GDS and netlist of the result, and for a
# partition its views for the top
define eco_level
	@mkdir -p $(ECO_BUILD)/$(1)/$(2)
	@echo "ECO $(1) on tl1_$(2)"
	@$(call eco_env,$(1),$(2)) $(call PNR_RUN,flow/eco/$(1)_$(2).tcl) > $(ECO_BUILD)/$(1)/$(2)/5_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/$(1)/$(2)/5_eco.log; exit 1; }
	cp $(ECO_BUILD)/$(1)/$(2)/5_eco.def $(ECO_BUILD)/$(1)/$(2)/final.def
	$(GDS_RUN) -r flow/gds.py -rd def_file=$(ECO_BUILD)/$(1)/$(2)/final.def -rd out=$(ECO_BUILD)/$(1)/$(2)/final.gds \
	  -rd technology_file=$(KIT)/KLayout/asap7.lyt -rd lefs="$(call eco_lefs,$(2))" \
	  -rd layouts="$(call eco_layouts,$(2))" > $(ECO_BUILD)/$(1)/$(2)/final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/$(1)/$(2)/final_gds.log; exit 1; }
	DEF=$(ECO_BUILD)/$(1)/$(2)/final.def NETLIST_OUT=$(ECO_BUILD)/$(1)/$(2)/final.v LEFS="$(call eco_lefs,$(2))" \
	  $(call PNR_RUN,flow/netlist.tcl) > $(ECO_BUILD)/$(1)/$(2)/final_netlist.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/$(1)/$(2)/final_netlist.log; exit 1; }
	$(if $(filter top,$(2)),,$(call eco_views,$(1),$(2)))
endef

define eco_views
	@mkdir -p $(ECO_BUILD)/$(1)/$(2)/views
	grep -v set_driving_cell $(call eco_tree,$(1))/$(call SDC_func,$(2)) > $(ECO_BUILD)/$(1)/$(2)/views/tl1_$(2).sdc
	for corner in slow typical fast; do \
	  LEVEL=tl1_$(2) RESULTS=$(ECO_BUILD)/$(1)/$(2) SDC=$(call eco_tree,$(1))/$(call SDC_func,$(2)) VIEW_CORNER=$$corner \
	    VIEW_DB=$(ECO_BUILD)/$(1)/$(2)/5_eco.odb VIEW_SDC=$(ECO_BUILD)/$(1)/$(2)/views/tl1_$(2).sdc \
	    VIEWS=$(ECO_BUILD)/$(1)/$(2)/views $(call PNR_RUN,flow/views.tcl) \
	    > $(ECO_BUILD)/$(1)/$(2)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/$(1)/$(2)/views_$$corner.log; exit 1; }; \
	done
endef

eco1-slice:
	$(call eco_level,eco1,slice)

eco2-seq:
	$(call eco_level,eco2,seq)

# The top's base is read again from its DEF with the revision's partition
# abstracts, and keeps the base's extracted wires.
eco2-top:
	@mkdir -p $(ECO_BUILD)/eco2/top
	BLOCK_LEFS="$(ECO_BUILD)/eco1/slice/views/tl1_slice.lef $(ECO_BUILD)/eco2/seq/views/tl1_seq.lef" \
	  BASE_DEF=$(BUILD)/top/4_route.def BASE_DB=$(ECO_BUILD)/eco2/top/4_base.odb \
	  $(call PNR_RUN,flow/eco/top_base.tcl) > $(ECO_BUILD)/eco2/top/4_base.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/eco2/top/4_base.log; exit 1; }
	ln -sf $(abspath $(BUILD)/top/4_route.spef) $(ECO_BUILD)/eco2/top/4_base.spef
	$(call eco_level,eco2,top)

# The ECO's netlist against the RTL of its revision, with the partitions as
# boxes at the top
$(LEVELS:%=eco-equiv-final-%): eco-equiv-final-%:
	$(MAKE) --no-print-directory eco-tree REV=$(ECO_REV_$*)
	cd $(call eco_tree,$(ECO_REV_$*)) && LIBS="$(SLOW_LIBS) $(call macro_libs,$*)" BOXES="$(BLACKBOXES_$*)" \
	  $(EQUIV_FINAL) tl1_$* $(abspath $(ECO_BUILD)/$(ECO_REV_$*)/$*/final.v) \
	  $(abspath $(ECO_BUILD)/$(ECO_REV_$*)/$*/equiv_final) $$(scripts/rtl_files.sh tl1_$* $(BLACKBOXES_$*))
