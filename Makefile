# Glasgow-TL1 build: synthesis, bench, layout and sign-off of each level
#
# make synth-LEVEL    synthesised netlist in build/LEVEL/synth.v (LEVEL = slice, seq, top)
# make bench          every run of the testbench in the simulator
# make equiv-LEVEL    the synthesised netlist proved equal to the RTL
# make lint           the RTL under the chip rules
# make designs        designs/*.json for the sign-off, from the RTL and tb/bench.f
# make early-LEVEL    sign-off's early check of the constraints on the netlist
# make check-LEVEL    sign-off's lock, design, bench and mutant checks
# make floorplan, place, cts, route, final   the layout, from flow/flow.mk
# make flat-timing    the whole design timed flat, from scripts/checks.mk
# make reset-fanout, pass-last-equiv, queue-full   checks and proofs of the logic, from scripts/checks.mk
# make handoff        hand-off views of the base, or of REV=eco2, from flow/handoff.mk
# make eco-limits     the statement's limits on a late change (REV=eco1, eco2)
# make ci             the checks of continuous integration
#
# WAYS=2 or 4 builds the design at another size (the package's TL1_WAYS);
# give such trials their own BUILD folder.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVELS := slice seq top
BUILD  ?= build
WAYS   ?=

PACKAGE_WAYS := $(shell sed -n 's/^`define TL1_WAYS \([0-9]*\).*/\1/p' rtl/tl1_pkg.sv)
WAYS_BUILT   := $(or $(WAYS),$(PACKAGE_WAYS))
DEFINES      := $(if $(WAYS),TL1_WAYS=$(WAYS))

include tools/tools.mk

# kit: ASAP7 from the flow's platform, LVT base with SLVT allowed
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT     := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
KIT_LEF := $(KIT)/lef
VTS     := LVT SLVT

kit_libs = $(foreach vt,$(VTS), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS    := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS    := $(call kit_libs,FF)
TECH_LEF     := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_RC       := $(KIT)/setRC.tcl

# Weak cells stay out as in the platform. Scan flops come in by swap after
# the floorplan, so synthesis maps to flops that have a scan twin (DFFHQN*)
# and never to latches or DFFHQx4. The asynchronous-clear DFFASRHQNx1 serves
# only the reset synchronisers, which stay off the chains.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHL* DLL*

# macros of each level; at 2 ways the banks use register files
MACROS_slice := $(if $(filter 2,$(WAYS_BUILT)),fakeregfile_32x46,fakeram7_64x256 fakeram7_64x21)
MACROS_seq   := fakeregfile_32x46
MACROS_top   :=
MACRO_VIEWS  := $(wildcard tb/macros/*.sv)

macro_libs = $(foreach macro,$(MACROS_$(1)),$(KIT_LIB)/$(macro).lib)
macro_lefs = $(foreach macro,$(MACROS_$(1)),$(KIT_LEF)/$(macro).lef)

# RTL of each level; the top sees the partitions' port lists only
BLACKBOXES_slice :=
BLACKBOXES_seq   :=
BLACKBOXES_top   := tl1_slice tl1_seq
RTL_slice := $(shell scripts/rtl_files.sh tl1_slice)
RTL_seq   := $(shell scripts/rtl_files.sh tl1_seq)
RTL_top   := $(shell scripts/rtl_files.sh tl1_top $(BLACKBOXES_top))
RTL_all   := $(shell scripts/rtl_files.sh tl1_top)

SDC_func = constraints/tl1_$(1).func.sdc
SDC_shift = constraints/tl1_$(1).shift.sdc

export BUILD SLOW_LIBS TYPICAL_LIBS FAST_LIBS TECH_LEF CELL_LEFS KIT_RC DONT_USE WAYS_BUILT

.PHONY: all synth lint bench designs designs-current ci clean FORCE
.PHONY: $(LEVELS:%=synth-%) $(LEVELS:%=equiv-%) $(LEVELS:%=early-%) $(LEVELS:%=check-%) $(LEVELS:%=signoff-%)
.PHONY: floorplan place cts route final signoff

all: synth

# synthesis

synth: $(LEVELS:%=synth-%)

$(LEVELS:%=synth-%): synth-%: $(BUILD)/%/synth.v

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage is redone when its inputs' content changes, not
# their dates. The line that calls it starts with +, so that make -n runs it
# too and lists only the stages whose stamps changed. Every stamp is an
# explicit target, because make takes an intermediate file with a FORCE
# prerequisite as changed for all but the first target that reads it.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PRECIOUS: $(BUILD)/%/synth.hash $(BUILD)/%/synth.v
FORCE:

$(LEVELS:%=$(BUILD)/%/synth.hash): $(BUILD)/%/synth.hash: FORCE
	+$(call stamp,$(RTL_$*) $(call SDC_func,$*) tools/synth.tcl /opt/signoff/sdc.tcl $(call macro_libs,$*), \
	  '$(SYNTH_RUN)' "$$($(SYNTH_VERSION))" '$(SLOW_LIBS)' '$(DONT_USE)' '$(DEFINES)' '$(BLACKBOXES_$*)' \
	  '$(SYNTH_SLVT_PRICE)')

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	@echo "synthesis of tl1_$* ($(WAYS_BUILT) ways) in $(@D)"
	@rm -f $@
	@SYNTH_TOP=tl1_$* SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	 SYNTH_LIBS="$(SLOW_LIBS) $(call macro_libs,$*)" SYNTH_DONT_USE="$(DONT_USE)" \
	 SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$*)" SYNTH_RC=$(KIT_RC) \
	 SYNTH_DEFINES="$(DEFINES)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_RTL="$(RTL_$*)" \
	 SYNTH_SDC=$(call SDC_func,$*) SYNTH_SDC_DIR=/opt/signoff SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) \
	 $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_summary.txt

# equivalence of each netlist with its RTL, in the real folder of the job

# equivalence of each level's last netlist, from its final DEF, with its RTL
.PHONY: $(LEVELS:%=equiv-final-%) equiv-final-selftest
$(LEVELS:%=equiv-final-%): equiv-final-%: $(BUILD)/%/final.def
	LIBS="$(SLOW_LIBS) $(call macro_libs,$*)" BOXES="$(BLACKBOXES_$*)" \
	  $(EQUIV_FINAL) tl1_$* $(BUILD)/$*/final.v $(BUILD)/$*/equiv_final $(RTL_$*)

# The check must fail on a netlist with one gate changed.
equiv-final-selftest: $(BUILD)/seq/final.def
	sed '0,/ NAND2x1_ASAP7_75t_L /s// NOR2x1_ASAP7_75t_L /' $(BUILD)/seq/final.v > $(BUILD)/seq/final_bad.v
	! grep -q ' NAND2x1_ASAP7_75t_L ' $(BUILD)/seq/final_bad.v || ! cmp -s $(BUILD)/seq/final.v $(BUILD)/seq/final_bad.v
	! LIBS="$(SLOW_LIBS) $(call macro_libs,seq)" \
	  $(EQUIV_FINAL) tl1_seq $(BUILD)/seq/final_bad.v $(BUILD)/seq/equiv_final_bad $(RTL_seq)

$(LEVELS:%=equiv-%): equiv-%: $(BUILD)/%/synth.v
	cd $$(realpath $(BUILD)/$*/equiv) && $(call EQUIV_RUN,job.yaml)

# lint

lint:
	$(call LINT_RUN,tl1_top,$(RTL_all))

# bench

BENCH_TOP  := tl1_tb
BENCH_LIST := tb/bench.f
BENCH_SEED ?= 1
BENCH_DIR  := $(BUILD)/bench$(if $(WAYS),-ways$(WAYS))

# Each run of the top's design file, with the period added last as the
# sign-off does; a run passes when its last line is BENCH PASS.
bench: $(BENCH_LIST)
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/tl1_top.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/$$name.log; \
	  if $(call SIM_RUN,$(BENCH_LIST),$(BENCH_TOP),$(BENCH_SEED),$$run +period_ns=0.709) > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name ($$log)"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# design files for the sign-off, from the RTL lists and the bench's file list

designs: $(BENCH_LIST)
	python3 scripts/design_json.py $(BENCH_LIST)

designs-current: $(BENCH_LIST)
	python3 scripts/design_json.py --check $(BENCH_LIST)

# layout
#
# flow/flow.mk gives floorplan-LEVEL, place-LEVEL, cts-LEVEL, route-LEVEL
# and final-LEVEL, reads build/LEVEL/synth.v and the level's SDCs, and
# writes build/LEVEL/2_place.def, final.def and final.gds, and for a
# partition build/LEVEL/views/ (tl1_LEVEL.lef and tl1_LEVEL_CORNER.lib for
# the slow, typical and fast corners), which the sign-off configurations read.

floorplan: $(LEVELS:%=floorplan-%)
place: $(LEVELS:%=place-%)
cts: $(LEVELS:%=cts-%)
route: $(LEVELS:%=route-%)
final: $(LEVELS:%=final-%)

-include flow/flow.mk
-include flow/handoff.mk
-include flow/eco/eco.mk
-include model/model.mk
include scripts/checks.mk

# sign-off

# The early check reads the placed layout where the flow has made one, else
# the synthesised netlist.
PLACED_DEF = $(BUILD)/$(1)/2_place.def

$(LEVELS:%=early-%): early-%: $(BUILD)/%/synth.v
	early=$(call PLACED_DEF,$*); [ -f $$early ] || early=$(BUILD)/$*/synth.v; \
	signoff run signoff/tl1_$*.toml --early $$early --out $(BUILD)/signoff-$*-early

SIGNOFF_CORES ?= 8

$(LEVELS:%=check-%): check-%:
	signoff run signoff/tl1_$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff-$*-function

# Whole sign-off runs, each on SIGNOFF_CORES cores. `make -j2 signoff` runs
# two side by side, but only one top's at a time: a top's run holds some
# 16 GB in its own process and more in its tools', and two of them went
# over the development machine's memory (runs/make_signoff.rst). The lock
# is util-linux's flock.
SIGNOFF_TOP_LOCK = $(BUILD)/signoff_top.lock
signoff_command  = $(if $(filter top%,$(1)),mkdir -p $(BUILD) && flock $(SIGNOFF_TOP_LOCK)) \
                   signoff run signoff/tl1_$(1).toml -j $(SIGNOFF_CORES)

$(LEVELS:%=signoff-%): signoff-%: final-%
	$(call signoff_command,$*)

# the partitions first: the top's level check reads their runs
signoff-top: signoff-slice signoff-seq

# The late changes' revisions, built on the base's routed databases, one
# step after another: eco1's top GDS takes eco1's slice GDS, and eco2's top
# takes eco1's slice and eco2's sequencer views, which make does not know
# as prerequisites.
.PHONY: revisions signoff-revisions
REVISION_SIGNOFFS := slice_eco1 slice_eco2 seq_eco1 seq_eco2 top_eco1 top_eco2

revisions: final-slice final-seq final-top
	$(MAKE) --no-print-directory eco-synth-slice REV=eco1
	$(MAKE) --no-print-directory eco1-slice
	$(MAKE) --no-print-directory eco1-top-gds
	$(MAKE) --no-print-directory eco-synth-seq eco-synth-top REV=eco2
	$(MAKE) --no-print-directory eco2-seq
	$(MAKE) --no-print-directory eco2-top

$(REVISION_SIGNOFFS:%=signoff-%): signoff-%: revisions
	$(call signoff_command,$*)

# a revision's top reads the runs of its partitions
signoff-top_eco1: signoff-slice_eco1 signoff-seq_eco1
signoff-top_eco2: signoff-slice_eco2 signoff-seq_eco2

signoff-revisions: $(REVISION_SIGNOFFS:%=signoff-%)

# then our own checks of the whole design. Flat timing is open, not
# failed, where its only misses are slack and skew that signoff/pending
# lists (scripts/flat_gate.py).
signoff: signoff-top signoff-revisions
	@rm -f $(CHECKS)/flat_timing.txt; status=0; \
	$(MAKE) --no-print-directory slvt-share || status=1; \
	$(MAKE) --no-print-directory flat-timing || true; \
	python3 scripts/flat_gate.py $(CHECKS)/flat_timing.txt || status=1; \
	exit $$status

.PHONY: flat-gate-selftest
flat-gate-selftest:
	python3 scripts/flat_gate.py tests/cases/flat_gate/open.txt tests/cases/flat_gate/pending
	! python3 scripts/flat_gate.py tests/cases/flat_gate/open.txt tests/cases/pending_empty
	! python3 scripts/flat_gate.py tests/cases/flat_gate/stopped.txt tests/cases/flat_gate/pending
	! python3 scripts/flat_gate.py tests/cases/flat_gate/transfer.txt tests/cases/flat_gate/pending
	! python3 scripts/flat_gate.py tests/cases/flat_gate/no_count.txt tests/cases/flat_gate/pending
	! python3 scripts/flat_gate.py tests/cases/flat_gate/missing.txt tests/cases/flat_gate/pending

# continuous integration: every step in order, with a count at the end;
# the layout as far as it goes, then the own checks on it

# Every level goes to its GDS and final netlist.
CI_STAGE_slice ?= final
CI_STAGE_seq   ?= final
CI_STAGE_top   ?= final
CI_LAYOUT ?= $(foreach level,$(LEVELS),$(CI_STAGE_$(level))-$(level)) $(LEVELS:%=gate-%) gate-selftest \
             floorplan-check floorplan-check-selftest slvt-share slvt-share-selftest flat-timing-selftest flat-gate-selftest drc-blackbox-selftest \
             xcheck scan-shift

# Negative slack of the last layout stage passes only where signoff/pending
# lists it; the gate must fail on a negative summary with nothing pending.
gate_summary = $(BUILD)/$(1)/reports/$(if $(filter final,$(CI_STAGE_$(1))),route,$(CI_STAGE_$(1)))_summary.txt

.PHONY: $(LEVELS:%=gate-%) gate-selftest
$(LEVELS:%=gate-%): gate-%:
	python3 scripts/stage_gate.py tl1_$* $(call gate_summary,$*)

gate-selftest:
	! python3 scripts/stage_gate.py tl1_slice tests/cases/stage_summary_negative.txt tests/cases/pending_empty
	! python3 scripts/stage_gate.py tl1_slice tests/cases/stage_summary_violations.txt tests/cases/pending_empty
	python3 scripts/stage_gate.py tl1_slice tests/cases/stage_summary_negative.txt tests/cases/pending_route_estimate
	! python3 scripts/stage_gate.py tl1_seq tests/cases/stage_summary_negative.txt tests/cases/pending_route_estimate
	python3 scripts/stage_gate.py tl1_slice tests/cases/stage_summary_step_negative.txt tests/cases/pending_empty
	! python3 scripts/stage_gate.py tl1_slice tests/cases/stage_summary_hold_negative.txt tests/cases/pending_empty
CI_EQUIV_FINAL = $(foreach level,$(LEVELS),$(if $(filter final,$(CI_STAGE_$(level))),equiv-final-$(level))) \
                 equiv-final-selftest

CI_STEPS = designs-current designs-eco-current eco-limits-selftest lint $(LEVELS:%=synth-%) $(LEVELS:%=equiv-%) $(CI_LAYOUT) $(CI_EQUIV_FINAL) \
           $(LEVELS:%=check-%) $(LEVELS:%=early-%) reset-fanout reset-fanout-selftest \
           pass-last-equiv pass-last-equiv-selftest queue-full queue-full-selftest ir-layers-selftest

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    echo "pass  $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$step"; tail -n 20 $(BUILD)/ci/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/slice $(BUILD)/seq $(BUILD)/top $(BUILD)/bench $(BUILD)/signoff-*
