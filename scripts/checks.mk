# The project's own checks beside the sign-off, included by the Makefile
#
# make xcheck       four-state simulation: no control output unknown after reset,
#                   on the RTL and on each level's synthesized netlist
# make scan-shift   scan shift through every chain of each level's stitched layout
# make slvt-share   SLVT share of every level and of the whole design
# make flat-timing  timing of the whole design flat, from every level's routed netlist
# make drc-blackbox the top's failing DRC rules held to the SRAM macros' supply pins,
#                   on the top's whole sign-off run (build/signoff/tl1_top)
# make reset-fanout no flop but a retiming stage takes a reset synchroniser's
#                   output as data, on each level's synthesized netlist
#
# The first two end with a run on a bad input, which must fail, and the
# others have a -selftest target for theirs. Results go to build/checks/.
# The broken chain is simulated against the chains of the good netlist, so
# both its trace and its shift must fail.

include tools/checks.mk

empty :=
space := $(empty) $(empty)
comma := ,
define newline


endef

CHECKS      := $(BUILD)/checks
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
CHECK_VIEWS := $(CELL_MODELS) $(MACRO_VIEWS) scripts/icg_sl.sv
MODEL_LIST  := $(subst $(space),$(comma),$(strip $(CHECK_VIEWS)))

.PHONY: xcheck scan-shift slvt-share slvt-share-selftest
.PHONY: flat-timing flat-timing-estimate flat-timing-selftest
.PHONY: drc-blackbox drc-blackbox-selftest flat-timing-excerpt

# Cell models from the slow Liberty files. Yosys leaves out the clock gate,
# which is a statetable in the Liberty, so its view comes from tb/macros,
# and that of the top's SLVT gate from scripts/icg_sl.sv.
$(CELL_MODELS): $(SLOW_LIBS)
	@mkdir -p $(@D)
	@echo "cell models from the slow Liberty files in $@"
	@yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(SLOW_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Four-state check
#
# Each run takes the RTL with one level's netlist in place of its module;
# "netlists" takes all three. The bad input is the sequencer's netlist with
# the reset of one state register removed.

XCHECK_SEED         ?= 1
XCHECK_BAD_RESET    := reset_retime[1]$$_DFF_P_
XCHECK_BAD_REGISTER := u_control.mode[1]$$_SDFF_PP0_

xcheck_files_rtl      := $(RTL_all)
xcheck_files_slice    := $(filter-out rtl/tl1_slice.sv,$(RTL_all)) $(BUILD)/slice/synth.v
xcheck_files_seq      := $(filter-out rtl/tl1_seq.sv,$(RTL_all)) $(BUILD)/seq/synth.v
xcheck_files_top      := $(filter-out rtl/tl1_top.sv,$(RTL_all)) $(BUILD)/top/synth.v
xcheck_files_netlists := rtl/tl1_pkg.sv $(LEVELS:%=$(BUILD)/%/synth.v)
xcheck_files_bad      := $(filter-out rtl/tl1_seq.sv,$(RTL_all)) $(CHECKS)/xcheck/seq_no_reset.v

# One run: $(1) name, $(2) the verdict it must give. A module declared twice
# would leave the simulator to pick one, so that fails the run too.
define xcheck_run
	@printf '%s\n' $(xcheck_files_$(1)) $(CHECK_VIEWS) scripts/xcheck.sv > $(CHECKS)/xcheck/$(1).f
	@$(call CHECK_SIM,$(CHECKS)/xcheck/$(1).f,tl1_xcheck_tb,$(XCHECK_SEED),+seed=$(XCHECK_SEED)) \
	  > $(CHECKS)/xcheck/$(1).log 2>&1 || true; \
	verdict=$$(grep -h '^XCHECK \(PASS\|FAIL\)' $(CHECKS)/xcheck/$(1).log | tail -n 1 || true); \
	if grep -q 'declared twice' $(CHECKS)/xcheck/$(1).log; then verdict="XCHECK FAIL: a module declared twice"; fi; \
	case "$$verdict" in \
	  "XCHECK $(2)"*) result=pass ;; \
	  *) result=FAIL ;; \
	esac; \
	printf '%-5s %-9s %s\n' $$result $(1) "$${verdict:-no verdict, see $(CHECKS)/xcheck/$(1).log}" \
	  | tee -a $(CHECKS)/xcheck.txt; \
	{ grep -h '^XCHECK \(traffic\|unknown:\)' $(CHECKS)/xcheck/$(1).log || true; } | sed 's/^XCHECK //' \
	  | awk '{ printf "      %-9s %s\n", "$(1)", $$0 }' \
	  | tee -a $(CHECKS)/xcheck.txt
endef

xcheck: $(CELL_MODELS) $(LEVELS:%=$(BUILD)/%/synth.v)
	@mkdir -p $(CHECKS)/xcheck
	@: > $(CHECKS)/xcheck.txt
	@echo "four-state check, seed $(XCHECK_SEED), simulator $$($(CHECK_SIM_VERSION))" | tee -a $(CHECKS)/xcheck.txt
	$(foreach run,rtl slice seq top netlists,$(call xcheck_run,$(run),PASS)$(newline))
	@python3 tests/cases/xcheck_no_reset.py $(BUILD)/seq/synth.v $(MODEL_LIST) '$(XCHECK_BAD_RESET)' \
	  '$(XCHECK_BAD_REGISTER)' $(CHECKS)/xcheck/seq_no_reset.v | tee -a $(CHECKS)/xcheck.txt
	$(call xcheck_run,bad,FAIL)
	@! grep -q '^FAIL' $(CHECKS)/xcheck.txt

# Scan shift
#
# The flow stitches the chains at placement and writes DEF only, so each
# level's newest layout is written out as Verilog here. The top is simulated
# with the partitions' netlists, so its 28 chains run through them.

SCAN_NETLIST_RUN ?= openroad -no_splash -exit
SCAN_SEED        ?= 1

newest_def = $(firstword $(shell ls -t $(foreach stage,final 4_route 3_cts 2_place,$(BUILD)/$(1)/$(stage).def) 2>/dev/null))
scan_def = $(newest_def)
scan_lefs_slice = $(call macro_lefs,slice)
scan_lefs_seq   = $(call macro_lefs,seq)
scan_lefs_top   = $(BUILD)/slice/views/tl1_slice.lef $(BUILD)/seq/views/tl1_seq.lef
scan_netlists_slice = $(CHECKS)/scan/slice/netlist.v
scan_netlists_seq   = $(CHECKS)/scan/seq/netlist.v
scan_netlists_top   = $(CHECKS)/scan/top/netlist.v $(scan_netlists_slice) $(scan_netlists_seq)

# The chains' trace, then the shift; $(1) folder, $(2) level, $(3) netlists, $(4) the verdict it must give
define scan_run
	@printf '%s\n' $(3) $(CHECK_VIEWS) scripts/scan_shift.sv > $(CHECKS)/scan/$(1)/shift.f
	@{ python3 scripts/scan_shift.py tl1_$(2) $(CHECKS)/scan/$(1) $(MODEL_LIST) $(3) \
	   || echo "SCAN FAIL: the chains do not trace"; } > $(CHECKS)/scan/$(1)/trace.log 2>&1; \
	if [ -f $(CHECKS)/scan/$(1)/scan_chains.svh ]; then \
	  $(call CHECK_SIM,$(CHECKS)/scan/$(1)/shift.f,tl1_scan_shift_tb,$(SCAN_SEED),+seed=$(SCAN_SEED) +incdir+$(CHECKS)/scan/$(1)) \
	    > $(CHECKS)/scan/$(1)/shift.log 2>&1 || true; \
	fi; \
	trace=$$(grep -h '^SCAN TRACE \(PASS\|FAIL\)' $(CHECKS)/scan/$(1)/trace.log | tail -n 1 || true); \
	verdict=$$(grep -h '^SCAN \(PASS\|FAIL\)' $(CHECKS)/scan/$(1)/trace.log $(CHECKS)/scan/$(1)/shift.log 2>/dev/null \
	  | tail -n 1 || true); \
	case "$$trace $$verdict" in \
	  "SCAN TRACE PASS"*"SCAN PASS"*) result=PASS ;; \
	  *FAIL*) result=FAIL ;; \
	  *) result=none ;; \
	esac; \
	[ $$result = $(4) ] && mark=pass || mark=FAIL; \
	printf '%-5s %-6s %s\n' $$mark $(1) "$${trace:-no trace} / $${verdict:-no shift verdict}" | tee -a $(CHECKS)/scan.txt; \
	{ grep -h '^\(chain\|error\|note\|SCAN chain\)' $(CHECKS)/scan/$(1)/trace.log $(CHECKS)/scan/$(1)/shift.log 2>/dev/null || true; } \
	  | awk '{ printf "      %-6s %s\n", "$(1)", $$0 }' | tee -a $(CHECKS)/scan.txt
endef

# Verilog of a level's layout
define scan_netlist
	@def=$(call scan_def,$(1)); \
	if [ -z "$$def" ]; then \
	  printf 'FAIL  %-6s no stitched layout in %s (make place-%s)\n' $(1) $(BUILD)/$(1) $(1) | tee -a $(CHECKS)/scan.txt; \
	else \
	  printf '      %-6s layout %s\n' $(1) $$def | tee -a $(CHECKS)/scan.txt; \
	  SCAN_LEFS="$(TECH_LEF) $(CELL_LEFS) $(scan_lefs_$(1))" SCAN_DEF=$$def SCAN_NETLIST=$(CHECKS)/scan/$(1)/netlist.v \
	    $(SCAN_NETLIST_RUN) scripts/scan_shift.tcl > $(CHECKS)/scan/$(1)/netlist.log 2>&1 \
	    || printf 'FAIL  %-6s no netlist from %s\n' $(1) $$def | tee -a $(CHECKS)/scan.txt; \
	fi
endef

scan-shift: $(CELL_MODELS)
	@rm -rf $(CHECKS)/scan
	@mkdir -p $(CHECKS)/scan/slice $(CHECKS)/scan/seq $(CHECKS)/scan/top $(CHECKS)/scan/broken
	@: > $(CHECKS)/scan.txt
	@echo "scan shift at 100 MHz, seed $(SCAN_SEED), simulator $$($(CHECK_SIM_VERSION))" | tee -a $(CHECKS)/scan.txt
	$(foreach level,slice seq top,$(call scan_netlist,$(level))$(newline))
	$(foreach level,slice seq top,$(call scan_run,$(level),$(level),$(scan_netlists_$(level)),PASS)$(newline))
	@python3 tests/cases/scan_break.py $(scan_netlists_seq) $(CHECKS)/scan/broken/netlist.v | tee -a $(CHECKS)/scan.txt
	@cp $(CHECKS)/scan/seq/scan_chains.svh $(CHECKS)/scan/broken/
	$(call scan_run,broken,seq,$(CHECKS)/scan/broken/netlist.v,FAIL)
	@! grep -q '^FAIL' $(CHECKS)/scan.txt

# SLVT share
#
# Cells of every level's newest layout, each partition counted once for
# each of its instances in the top. The bad input has a slice over the
# limit, which must take the whole design over it too.

slvt_def = $(or $(call newest_def,$(1)),$(BUILD)/$(1)/2_place.def)

slvt-share:
	@mkdir -p $(CHECKS)
	@tclsh scripts/slvt_share.tcl tl1_top $(call slvt_def,top) tl1_slice $(call slvt_def,slice) \
	  tl1_seq $(call slvt_def,seq) | tee $(CHECKS)/slvt_share.txt

slvt-share-selftest:
	@mkdir -p $(CHECKS)
	@! tclsh scripts/slvt_share.tcl tl1_top tests/cases/slvt_over/top.def tl1_slice tests/cases/slvt_over/slice.def \
	  tl1_seq tests/cases/slvt_over/seq.def > $(CHECKS)/slvt_share_bad.txt
	@grep '^FAIL  overall' $(CHECKS)/slvt_share_bad.txt

# Flat timing
#
# The whole design in one session for each mode and corner: the final
# netlist of every level, the top's extracted wires, and each partition's
# under every one of its instances. Any FAIL line fails the target, and so
# does a session that stops (a missing file, a partition instance without
# its SPEF). flat-timing-estimate runs the same sessions with the top from
# its newest unrouted database, its wires estimated from the placement,
# to try the run before the top routes; its results never count for
# sign-off.

FLAT_MODES       := func shift
FLAT_CORNERS     := slow fast
FLAT_PARTITIONS  := $(BUILD)/slice/final.v $(BUILD)/seq/final.v
# Every level's routed wires as sign-off's extractor gives them
# (4_route.rcx.spef, written at the end of each route stage); the
# self-tests read the route stages' own.
FLAT_SPEFS       := tl1_slice $(BUILD)/slice/4_route.rcx.spef tl1_seq $(BUILD)/seq/4_route.rcx.spef
FLAT_ESTIMATE    := $(CHECKS)/flat_estimate/top
FLAT_TOP_NETLIST := $(FLAT_ESTIMATE)/tl1_top.v
FLAT_TOP_SPEF    := $(FLAT_ESTIMATE)/tl1_top.spef
FLAT_ESTIMATE_DB ?= $(firstword $(shell ls -t $(BUILD)/top/3_cts.odb $(BUILD)/top/2_place.odb 2>/dev/null))

# One session: $(1) folder, $(2) top netlist, $(3) top SPEF, $(4) partition SPEFs, $(5) mode, $(6) corner
flat_session = CORNER=$(6) MODE=$(5) FLAT_OUT=$(1) SDC=$(call SDC_$(5),top) \
  NETLISTS="$(2) $(FLAT_PARTITIONS)" TOP_SPEF=$(3) PARTITION_SPEFS="$(4)" \
  $(call PNR_RUN,scripts/flat_timing.tcl) > $(1)/$(5)_$(6).log 2>&1

# Its verdicts, or a FAIL line where it stopped
define flat_verdicts
	@if [ -f $(1)/$(2)_$(3)/summary.txt ]; then cat $(1)/$(2)_$(3)/summary.txt >> $(4); fi; \
	if ! grep -q '^flat timing $(2) $(3): ' $(1)/$(2)_$(3).log; then \
	  printf 'FAIL  %-5s %-5s %-34s %s\n' $(2) $(3) stopped "$$(grep -m 1 '^Error' $(1)/$(2)_$(3).log || echo 'no end, see $(1)/$(2)_$(3).log')" >> $(4); \
	fi
endef

# Every session and the summary: $(1) folder, $(2) summary, $(3) top netlist, $(4) top SPEF, $(5) its title
define flat_run
	@rm -rf $(1)/*_*
	@mkdir -p $(1)
	@{ echo "flat timing of tl1_top, $(5)"; \
	   echo "  top         $(3) $(4)"; \
	   for part in $(FLAT_PARTITIONS); do echo "  partition   $$part"; done; \
	   echo "  parasitics  $(FLAT_SPEFS)"; } > $(2)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),@echo "flat timing, $(mode) mode, $(corner) corner"; \
	  $(call flat_session,$(1),$(3),$(4),$(FLAT_SPEFS),$(mode),$(corner)) || true$(newline)$(call flat_verdicts,$(1),$(mode),$(corner),$(2))$(newline)))
	@for corner in $(FLAT_CORNERS); do \
	  if [ -f $(1)/func_$$corner/clock_arrival.txt ]; then echo; echo "func, $$corner:"; cat $(1)/func_$$corner/clock_arrival.txt; fi; \
	done >> $(2)
	@echo "$$(grep -c '^pass' $(2)) passed, $$(grep -c '^FAIL' $(2)) failed" >> $(2)
	@cat $(2)
	@! grep -q '^FAIL' $(2)
endef

flat-timing:
	$(call flat_run,$(CHECKS)/flat,$(CHECKS)/flat_timing.txt,$(BUILD)/top/final.v,$(BUILD)/top/4_route.rcx.spef,routed)

# The top's netlist and estimated wires from its newest unrouted database
define flat_estimate_top
	@test -n "$(FLAT_ESTIMATE_DB)" || { echo "flat timing: no placed database of the top in $(BUILD)/top"; exit 1; }
	@mkdir -p $(FLAT_ESTIMATE)
	@echo "top netlist and estimated wires from $(FLAT_ESTIMATE_DB)"
	@$(call flow_env,top) ESTIMATE_DB=$(FLAT_ESTIMATE_DB) ESTIMATE_OUT=$(FLAT_ESTIMATE) \
	  $(call PNR_RUN,scripts/flat_estimate.tcl) > $(FLAT_ESTIMATE)/estimate.log 2>&1 \
	  || { tail -n 20 $(FLAT_ESTIMATE)/estimate.log; exit 1; }
endef

FLAT_ESTIMATE_TITLE = top from $(notdir $(FLAT_ESTIMATE_DB)) with estimated wires (not for sign-off)

flat-timing-estimate:
	$(flat_estimate_top)
	$(call flat_run,$(CHECKS)/flat_estimate,$(CHECKS)/flat_timing_estimate.txt,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_ESTIMATE_TITLE))

# Bad inputs, on the estimated top at one corner: the slices' SPEF left out
# of the list must stop the run, and a sequencer SPEF with nets left out
# must fail it on the sequencer's nets.
FLAT_SELFTEST := $(CHECKS)/flat_selftest

FLAT_SPEFS_MISSING := tl1_seq $(BUILD)/seq/4_route.spef
FLAT_SPEFS_DROPPED := tl1_slice $(BUILD)/slice/4_route.spef tl1_seq $(FLAT_SELFTEST)/dropped/tl1_seq.spef

flat-timing-selftest:
	$(flat_estimate_top)
	@rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(FLAT_SELFTEST)/missing $(FLAT_SELFTEST)/dropped
	@! $(call flat_session,$(FLAT_SELFTEST)/missing,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SPEFS_MISSING),func,slow)
	@grep 'no parasitics for u_slice0 (tl1_slice)' $(FLAT_SELFTEST)/missing/func_slow.log
	@awk -f tests/cases/spef_drop_nets.awk $(BUILD)/seq/4_route.spef > $(FLAT_SELFTEST)/dropped/tl1_seq.spef
	@! $(call flat_session,$(FLAT_SELFTEST)/dropped,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SPEFS_DROPPED),func,slow)
	@grep '^FAIL .* parasitics .*u_seq [1-9]' $(FLAT_SELFTEST)/dropped/func_slow/summary.txt

# At the top, sign-off's DRC reads the SRAM macros inside the partitions as
# empty cells, so the via landings on their supply pins count as lone M4
# shapes, which the partitions' own runs do not judge. This check stands in
# for those rules: every marker of every failing rule must lie on a supply
# pin of such a macro. Its self-test holds a marker off the pins, and a line
# that cannot be read.
DRC_BLACKBOX_RUN  ?= $(BUILD)/signoff/tl1_top
DRC_BLACKBOX_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                     $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x21.lef \
                     $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
DRC_CASES         := tests/cases/drc_blackbox

drc-blackbox:
	python3 scripts/drc_blackbox.py $(DRC_BLACKBOX_RUN)/report.json $(DRC_BLACKBOX_RUN)/drc/violations.txt \
	  $(BUILD)/top/final.def tl1_slice=$(BUILD)/slice/final.def tl1_seq=$(BUILD)/seq/final.def -- $(DRC_BLACKBOX_LEFS)

drc-blackbox-selftest:
	python3 scripts/drc_blackbox.py $(DRC_CASES)/report.json $(DRC_CASES)/on_pin.txt $(DRC_CASES)/top.def \
	  tl1_slice=$(DRC_CASES)/slice.def -- $(DRC_BLACKBOX_LEFS)
	! python3 scripts/drc_blackbox.py $(DRC_CASES)/report.json $(DRC_CASES)/off_pin.txt $(DRC_CASES)/top.def \
	  tl1_slice=$(DRC_CASES)/slice.def -- $(DRC_BLACKBOX_LEFS)
	! python3 scripts/drc_blackbox.py $(DRC_CASES)/report.json $(DRC_CASES)/unread.txt $(DRC_CASES)/top.def \
	  tl1_slice=$(DRC_CASES)/slice.def -- $(DRC_BLACKBOX_LEFS)

# Each layer's part of a partition's static IR drop at the top, from a
# sign-off run's ir folder (IR_RUN) and the top's DEF. Its self-test holds a
# solver figure that the resistors do not add up to.
IR_RUN      ?= $(BUILD)/signoff/tl1_top
IR_CASES    := tests/cases/ir_layers
IR_LAYERS   ?= VDD:u_slice0:slice VSS:u_slice3:slice VDD:u_seq:seq

.PHONY: ir-layers ir-layers-selftest
ir-layers:
	$(foreach item,$(IR_LAYERS),python3 scripts/ir_layers.py $(IR_RUN)/ir $(word 1,$(subst :, ,$(item))) \
	  $(BUILD)/top/final.def $(word 2,$(subst :, ,$(item))) \
	  $(BUILD)/$(word 3,$(subst :, ,$(item)))/views/tl1_$(word 3,$(subst :, ,$(item))).lef &&) true

ir-layers-selftest:
	python3 scripts/ir_layers.py $(IR_CASES)/good VDD $(IR_CASES)/top.def u_part $(IR_CASES)/part.lef
	! python3 scripts/ir_layers.py $(IR_CASES)/mismatch VDD $(IR_CASES)/top.def u_part $(IR_CASES)/part.lef

# The flat run's summary and worst paths for runs/, after make flat-timing
FLAT_EXCERPT_COMMIT ?= $(shell git rev-parse --short HEAD)
FLAT_EXCERPT_RECORD ?= runs/top_setup_s10.rst
flat-timing-excerpt:
	python3 scripts/flat_excerpt.py $(CHECKS) \
	  "Worst paths of the flat run on the routed levels (make flat-timing on the layout of" \
	  "commit $(FLAT_EXCERPT_COMMIT); $(FLAT_EXCERPT_RECORD)). Made by scripts/flat_excerpt.py (make flat-timing-excerpt)." \
	  > runs/flat_timing_routed.txt

# Reset fan-out
#
# A synchroniser's output falls with the pin, so only retiming stages may take
# it. At the top the sources are the asynchronous-clear flops, and in each
# partition its rst_n input. The bad input has a flop behind an AND gate.
RESET_FANOUT_INPUT_top   :=
RESET_FANOUT_INPUT_slice := --async-input rst_n
RESET_FANOUT_INPUT_seq   := --async-input rst_n
reset_fanout_libs = $(foreach lib,$(SLOW_LIBS) $(call macro_libs,$(1)),--liberty $(lib))

.PHONY: reset-fanout reset-fanout-selftest $(LEVELS:%=reset-fanout-%)
reset-fanout: $(LEVELS:%=reset-fanout-%)

$(LEVELS:%=reset-fanout-%): reset-fanout-%: $(BUILD)/%/synth.v
	@mkdir -p $(CHECKS)
	python3 scripts/reset_fanout.py $< --top tl1_$* $(RESET_FANOUT_INPUT_$*) $(call reset_fanout_libs,$*) \
	  > $(CHECKS)/reset_fanout_$*.txt || { grep -v '^retiming' $(CHECKS)/reset_fanout_$*.txt | tail -n 20; exit 1; }
	@tail -n 2 $(CHECKS)/reset_fanout_$*.txt

# The bad input must fail with a verdict that names its flop, not with a crash.
reset-fanout-selftest:
	@mkdir -p $(CHECKS)
	! python3 scripts/reset_fanout.py tests/cases/reset_fanout/bad.v --top reset_fanout_bad \
	  $(call reset_fanout_libs,top) > $(CHECKS)/reset_fanout_bad.txt
	grep -q '^FAIL  *taken_reg ' $(CHECKS)/reset_fanout_bad.txt
	grep -q '^RESET FANOUT FAIL$$' $(CHECKS)/reset_fanout_bad.txt

# Proofs
#
# pass-last-equiv: the request register's copy of the last-pass flag equals
# the pass split's own, for every address and pending mask.
# queue-full: the retry queue's full flag stays low, from reset to the depth
# of the .sby file, with quads from free request ports.
# Each proof runs on copies of its files, and its bad input is a patch that
# must end in FAIL, not in an error.
FORMAL := $(CHECKS)/formal
PASS_LAST_FILES  := rtl/tl1_pkg.sv rtl/tl1_pass_split.sv rtl/tl1_pass_last.sv scripts/pass_last_equiv.sv
QUEUE_FULL_FILES := $(RTL_seq) rtl/tl1_pass_last.sv rtl/tl1_req_reg.sv tb/macros/fakeregfile_32x46.sv \
                    scripts/queue_full.sv

# $(1) run name, $(2) .sby file, $(3) files, $(4) patch or nothing, $(5) verdict it must give
define formal_run
	@rm -rf $(FORMAL)/$(1) && mkdir -p $(FORMAL)/$(1)
	@cp $(3) $(2) $(FORMAL)/$(1)/
	$(if $(4),patch -s -p2 -d $(FORMAL)/$(1) < $(4))
	cd $(FORMAL)/$(1) && { sby -f $(notdir $(2)) > sby.log 2>&1 || true; }
	@verdict=$$(cut -d' ' -f1 $(FORMAL)/$(1)/$(basename $(notdir $(2)))/status 2>/dev/null || true); \
	echo "$(1): $${verdict:-no verdict} (wanted $(5)), $(FORMAL)/$(1)/sby.log"; \
	[ "$$verdict" = "$(5)" ]
endef

.PHONY: pass-last-equiv pass-last-equiv-selftest queue-full queue-full-selftest
pass-last-equiv:
	$(call formal_run,pass_last,scripts/pass_last_equiv.sby,$(PASS_LAST_FILES),,PASS)

pass-last-equiv-selftest:
	$(call formal_run,pass_last_bad,scripts/pass_last_equiv.sby,$(PASS_LAST_FILES),tests/cases/pass_last_no_clash.patch,FAIL)

queue-full:
	$(call formal_run,queue_full,scripts/queue_full.sby,$(QUEUE_FULL_FILES),,PASS)

queue-full-selftest:
	$(call formal_run,queue_full_bad,scripts/queue_full.sby,$(QUEUE_FULL_FILES),tests/cases/seq_queue_full_at_four.patch,FAIL)
