# Tool commands for synthesis, simulation, equivalence and place and route

# synthesis
SYNTH_TOOL    := gatesyn
SYNTH_THREADS := 8

# How much larger an SLVT cell counts than its LVT twin; 0.2 held every
# level's SLVT share under 28% at the first syntheses
SYNTH_SLVT_PRICE ?= 0.2
SYNTH_RUN      = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION  = $(SYNTH_TOOL) --version

# Lint reads the RTL under the tool's rules for hand-written chip RTL, with
# the macro and cell views as trusted files and the clock gate as a box.
LINT_RUN = $(SYNTH_TOOL) lint --rules chip --portable --gate ICGx1_ASAP7_75t_L \
           $(foreach file,$(MACRO_VIEWS),--ours $(file)) \
           $(foreach define,$(DEFINES),-D $(define)) \
           --top $(1) $(2)

# simulator: one bench run, file list, plusargs
SIM_TOOL    := poppy
SIM_RUN      = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) \
               $(foreach define,$(DEFINES),+define+$(define)) $(4)
SIM_VERSION  = $(SIM_TOOL) --version

# equivalence checker, on a job file
EQUIV_TOOL    := eqcheck
EQUIV_RUN      = $(EQUIV_TOOL) --config $(1)
EQUIV_VERSION  = $(EQUIV_TOOL) --version
EQUIV_FINAL   := tools/equiv_final.sh

# place and route: takes OpenROAD's command line and scripts
PNR_TOOL    := laypnr
PNR_RUN      = $(PNR_TOOL) -exit -threads $(PNR_THREADS) $(1)
PNR_THREADS := 8
PNR_VERSION  = $(PNR_TOOL) -version
