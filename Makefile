# ============================================================================
# Makefile
# Synthesis, simulation, layout and sign-off of swamphen-wbu
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SLICE := wbu_slice
TOP   := swamphen_wbu

# mclk period (ps) that synthesis and the flow repair against; sign-off
# reads the base period of 952 ps from its own configuration
FLOW_PERIOD ?= 909

# ----------------------------------------------------------------------------
# Libraries: slow corner, RVT and LVT; SLVT is kept for the ECO
# ----------------------------------------------------------------------------

KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LIBS    := $(foreach vt,RVT LVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                 $(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
# The routed netlists also hold the SLVT cells of hold and timing repair.
ROUTED_LIBS := $(KIT_LIBS) $(foreach group,INVBUF SIMPLE AO OA SEQ,\
                 $(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*))))
MACROS      := fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
MACRO_LIBS  := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# ----------------------------------------------------------------------------
# Sources, from the design descriptions
# ----------------------------------------------------------------------------

json = $(shell python3 -c 'import json, sys; \
  value = json.load(open(sys.argv[1])); \
  [value := value[key] for key in sys.argv[2:]]; \
  print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2) 2>/dev/null)

SLICE_RTL   := $(call json,designs/$(SLICE).json,files)
TOP_RTL     := $(call json,designs/$(TOP).json,files)
BENCH_TOP   := $(call json,designs/$(TOP).json,bench top)
BENCH_FILES := $(call json,designs/$(TOP).json,bench files)
BENCH_DATA  := $(call json,designs/$(TOP).json,bench data)
MACRO_MODELS := $(wildcard rtl/macros/*.sv)

# The inputs' sha256 sums and settings go into $(1), which is rewritten only
# when they change: stages are redone on content, not on dates.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:
.SECONDARY:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth

.PHONY: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/$(SLICE)/synth.v
synth-top: $(SYNTH_DIR)/$(TOP)/synth.v

# The slice's timing view, once the flow has written one, gives the top its
# paths into and out of the slices; without it they are estimates.
SLICE_SYNTH_LIB ?=

$(SYNTH_DIR)/%/inputs.sha256: FORCE
	$(call stamp,$@,$(if $(filter $(SLICE),$*),$(SLICE_RTL),$(TOP_RTL) $(SLICE_SYNTH_LIB)) \
	  constraints/$*.func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(FLOW_PERIOD) $(KIT_LIBS) $(MACRO_LIBS))

$(SYNTH_DIR)/$(SLICE)/synth.v: $(SYNTH_DIR)/$(SLICE)/inputs.sha256
	printf '%s\n' $(SLICE_RTL) > $(@D)/files.f
	PERIOD=$(FLOW_PERIOD) $(SYNTH_RUN) top=$(SLICE) out=$(@D) files=$(@D)/files.f \
	  sdc=constraints/$(SLICE).func.sdc libs="$(KIT_LIBS) $(MACRO_LIBS)" \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	cp constraints/$(SLICE).func.sdc $(@D)/synth.sdc
	grep -h 'FLOW-040' $(@D)/synth.log

$(SYNTH_DIR)/$(TOP)/synth.v: $(SYNTH_DIR)/$(TOP)/inputs.sha256
	printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	PERIOD=$(FLOW_PERIOD) $(SYNTH_RUN) top=$(TOP) out=$(@D) files=$(@D)/files.f \
	  sdc=constraints/$(TOP).func.sdc libs="$(KIT_LIBS) $(MACRO_LIBS)" \
	  blackbox=$(SLICE) boxlib="$(SLICE_SYNTH_LIB)" \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	cp constraints/$(TOP).func.sdc $(@D)/synth.sdc
	grep -h 'FLOW-040' $(@D)/synth.log

# ----------------------------------------------------------------------------
# Testbench on the RTL, through the simulator
# ----------------------------------------------------------------------------

BENCH_DIR  := $(BUILD)/bench
BENCH_RUNS := $(BENCH_DIR)/runs.txt
KIT_SEQ_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench
bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(TOP_RTL) $(BENCH_FILES) $(BENCH_DATA) $(MACRO_MODELS) designs/$(TOP).json,$(KIT_SEQ_MODEL))

# A run passes on exit 0 and a last line of BENCH PASS, because the
# simulator reports a failed assertion and runs on to the bench's verdict.
$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.sha256
	rm -f $@
	printf '%s\n' $(MACRO_MODELS) $(TOP_RTL) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	python3 -c 'import json; \
	  bench = json.load(open("designs/$(TOP).json"))["bench"]; \
	  period = json.load(open("designs/$(TOP).json"))["clocks"][0]["period_ns"]; \
	  print("\n".join(f"{run} +period_ns={period:g}" for run in bench["plusargs"]))' > $(BENCH_RUNS)
	failed=0; number=0; \
	while read -r run; do \
	  number=$$((number + 1)); \
	  log=$(BENCH_DIR)/run$$number.log; \
	  status=0; \
	  $(call sim_run,$(BENCH_DIR)/files.f,$(KIT_SEQ_MODEL),$(BENCH_TOP),$$run) > $$log 2>&1 || status=$$?; \
	  if [[ $$status -eq 0 && $$(tail -n 1 $$log) == "BENCH PASS" ]]; then echo "bench: $$run passed"; \
	  else echo "bench: $$run FAILED, exit $$status ($$log)"; failed=$$((failed + 1)); fi; \
	done < $(BENCH_RUNS); \
	test $$failed -eq 0
	touch $@

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

.PHONY: model
model:
	bash model/murphi/run.sh

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

# flow/flow.mk holds the physical stages of both levels. The last stage
# that CI runs is the legal placement, with scan chained.
-include flow/flow.mk
include checks/checks.mk

ifneq ($(wildcard flow/flow.mk),)
SLICE_PLACED := $(BUILD)/$(SLICE)/7_detail_place.def
TOP_PLACED   := $(BUILD)/$(TOP)/7_detail_place.def
FLOW_CHECKS  := floorplan-check-$(SLICE) floorplan-check-test
endif

.PHONY: place-slice place-top
place-slice: $(or $(SLICE_PLACED),missing-flow)
place-top: $(or $(TOP_PLACED),missing-flow)

.PHONY: missing-flow
missing-flow:
	@echo "the physical flow (flow/flow.mk) is not in the tree yet" >&2
	@exit 1

# A placed level's netlist, written from its DEF for the equivalence check
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD)/netlist/%/placed.v: $(BUILD)/%/7_detail_place.def
	@mkdir -p $(@D)
	{ for lef in $(KIT_LEFS) $(if $(filter $(TOP),$*),$(BUILD)/$(SLICE)/$(SLICE).routed.lef); do echo "read_lef $$lef"; done; \
	  echo "read_def $<"; echo "write_verilog $@"; } > $(@D)/placed.tcl
	openroad -no_splash -exit $(@D)/placed.tcl > $(@D)/placed.log 2>&1 || { tail -n 20 $(@D)/placed.log; exit 1; }

SLICE_NETLIST := $(BUILD)/netlist/$(SLICE)/placed.v
TOP_NETLIST   := $(BUILD)/netlist/$(TOP)/placed.v

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR   := $(BUILD)/equiv
EQUIV_TOOLS := $(EQUIV_SCRIPT) $(EQUIV_JOBS) tools/tools.mk
level_rtl    = $(if $(filter $(SLICE),$(1)),$(SLICE_RTL),$(TOP_RTL))
level_clocks = $(if $(filter $(SLICE),$(1)),clocks=mclk,clocks=mclk$(,)fclk)
, := ,

.PHONY: equiv equiv-slice equiv-top equiv-synth equiv-synth-slice equiv-synth-top
equiv: equiv-slice equiv-top
equiv-synth: equiv-synth-slice equiv-synth-top
equiv-synth-slice: $(EQUIV_DIR)/synth-$(SLICE)/passed
equiv-synth-top: $(EQUIV_DIR)/synth-$(TOP)/passed
equiv-slice: $(if $(SLICE_PLACED),$(EQUIV_DIR)/$(SLICE)/passed,missing-flow)
equiv-top: $(if $(TOP_PLACED),$(EQUIV_DIR)/$(TOP)/passed,missing-flow)

# Synthesized netlist against the RTL, guided by the synthesis hints
$(EQUIV_DIR)/synth-%/inputs.sha256: FORCE $(SYNTH_DIR)/%/synth.v
	$(call stamp,$@,$(SYNTH_DIR)/$*/synth.v $(call level_rtl,$*) $(EQUIV_TOOLS),$(KIT_LIBS) $(MACRO_LIBS))

$(EQUIV_DIR)/synth-%/passed: $(EQUIV_DIR)/synth-%/inputs.sha256 $(SYNTH_DIR)/%/synth.v
	rm -f $@
	printf '%s\n' $(call level_rtl,$*) > $(@D)/files.f
	$(EQUIV_RUN) top=$* netlist=$(SYNTH_DIR)/$*/synth.v out=$(@D) files=$(@D)/files.f \
	  libs="$(KIT_LIBS) $(MACRO_LIBS)" hints=$(SYNTH_DIR)/$*/hints $(call level_clocks,$*) \
	  $(if $(filter $(TOP),$*),blackbox=$(SLICE))
	touch $@

# A flow netlist against the synthesized one, register by register, which
# the step above proves equal to the RTL. Scan is held off, and the chain
# outputs, which the RTL ties low, are left out.
$(EQUIV_DIR)/%/inputs.sha256: FORCE $(BUILD)/netlist/%/placed.v $(SYNTH_DIR)/%/synth.v
	$(call stamp,$@,$(BUILD)/netlist/$*/placed.v $(SYNTH_DIR)/$*/synth.v $(EQUIV_TOOLS),$(KIT_LIBS) $(MACRO_LIBS))

$(EQUIV_DIR)/%/passed: $(EQUIV_DIR)/%/inputs.sha256 $(BUILD)/netlist/%/placed.v $(EQUIV_DIR)/synth-%/passed
	rm -f $@
	$(EQUIV_RUN) top=$* netlist=$(BUILD)/netlist/$*/placed.v golden=$(SYNTH_DIR)/$*/synth.v out=$(@D) \
	  libs="$(KIT_LIBS) $(MACRO_LIBS) $(if $(filter $(TOP),$*),$(BUILD)/$(SLICE)/$(SLICE).slow.lib)" $(call level_clocks,$*) \
	  constants=scan_en:0 remove=scan_out 'ignore=TAPCELL*'
	touch $@

# An ECO round's netlist against the frozen routed netlist of its level.
# Both carry the same chains, so scan is left free and no output is left
# out.
.PHONY: equiv-eco equiv-eco-slice equiv-eco-top
equiv-eco: equiv-eco-slice equiv-eco-top
equiv-eco-slice: $(EQUIV_DIR)/eco-$(SLICE)/passed
equiv-eco-top: $(EQUIV_DIR)/eco-$(TOP)/passed

$(EQUIV_DIR)/eco-%/inputs.sha256: FORCE $(BUILD)/%/eco.v $(BUILD)/%/final.v
	$(call stamp,$@,$(BUILD)/$*/eco.v $(BUILD)/$*/final.v $(EQUIV_TOOLS),$(ROUTED_LIBS) $(MACRO_LIBS))

$(EQUIV_DIR)/eco-%/passed: $(EQUIV_DIR)/eco-%/inputs.sha256 $(BUILD)/%/eco.v $(BUILD)/%/final.v
	rm -f $@
	$(EQUIV_RUN) top=$* netlist=$(BUILD)/$*/eco.v golden=$(BUILD)/$*/final.v out=$(@D) \
	  libs="$(ROUTED_LIBS) $(MACRO_LIBS) $(if $(filter $(TOP),$*),$(BUILD)/$(SLICE)/$(SLICE).slow.lib)" $(call level_clocks,$*) \
	  'ignore=TAPCELL*'
	touch $@

# The round's proof must also be seen to fail: the slice's ECO netlist with
# its first AND2x2 turned into an OR2x2.
.PHONY: equiv-eco-bad
equiv-eco-bad: $(BUILD)/$(SLICE)/eco.v $(BUILD)/$(SLICE)/final.v
	@mkdir -p $(EQUIV_DIR)/eco-bad
	@sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(BUILD)/$(SLICE)/eco.v > $(EQUIV_DIR)/eco-bad/eco.v
	@! cmp -s $(BUILD)/$(SLICE)/eco.v $(EQUIV_DIR)/eco-bad/eco.v || { echo "equiv-eco-bad: the copy was not changed"; exit 1; }
	@if $(EQUIV_RUN) top=$(SLICE) netlist=$(EQUIV_DIR)/eco-bad/eco.v golden=$(BUILD)/$(SLICE)/final.v \
	    out=$(EQUIV_DIR)/eco-bad/proof libs="$(ROUTED_LIBS) $(MACRO_LIBS)" clocks=mclk 'ignore=TAPCELL*' \
	    > $(EQUIV_DIR)/eco-bad/check.log 2>&1; then \
	  cat $(EQUIV_DIR)/eco-bad/check.log; echo "equiv-eco-bad: a changed gate passed"; exit 1; fi
	@grep -q 'differs from' $(EQUIV_DIR)/eco-bad/check.log || \
	  { cat $(EQUIV_DIR)/eco-bad/check.log; echo "equiv-eco-bad: failed for another reason"; exit 1; }
	@grep -m 1 Verdict $(EQUIV_DIR)/eco-bad/check.log
	@echo "equiv-eco-bad: the changed gate failed, as it should"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The goals are left to the whole runs: the outline's goal reads the die
# area, which a run without a layout does not measure.
SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 4
EARLY_JOBS   ?= 2

# Whole runs take --record after a change that moves the recorded figures,
# which then go into runs/signoff.csv to be committed.
SIGNOFF_ARGS ?=

# Partial runs write beside the whole runs, whose reports the top's level
# check reads, and apart from each other, so that CI can run them together.
.PHONY: lock signoff-design signoff-design-slice signoff-design-top early early-slice early-top signoff
lock:
	signoff lock

signoff-design: signoff-design-slice signoff-design-top
signoff-design-slice:
	signoff run signoff/$(SLICE).toml --only $(SIGNOFF_ONLY) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/design-$(SLICE)
signoff-design-top:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_ONLY) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/design-$(TOP)

# Constraints and taps before routing: the placed slice where the flow has
# placed it, and the top's synthesized netlist, timed into the slices by
# the slice's views where the flow has written them.
early: early-slice early-top
early-slice: $(or $(SLICE_PLACED),$(SYNTH_DIR)/$(SLICE)/synth.v)
	signoff run signoff/$(SLICE).toml --early $< -j $(EARLY_JOBS) --out $(BUILD)/signoff/early-$(SLICE)
early-top: $(SYNTH_DIR)/$(TOP)/synth.v
	signoff run signoff/$(TOP).toml --early $< -j $(EARLY_JOBS) --out $(BUILD)/signoff/early-$(TOP)

# Steps run in the order given, and one that fails or is missing is counted
# while the rest still run. Steps joined by '+' run side by side, each lane
# holding steps joined by ',' in order; a lane's output is shown once it ends.
STEP_LOGS := $(BUILD)/steps

define run_steps
	@mkdir -p $(STEP_LOGS); passed=0; failed=0; \
	for group in $(1); do \
	  lanes=($${group//+/ }); steps=($${group//[+,]/ }); \
	  if (($${#lanes[@]} > 1)); then echo "=== side by side: $${steps[*]}"; fi; \
	  for step in "$${steps[@]}"; do rm -f $(STEP_LOGS)/$$step.status; done; \
	  for lane in "$${lanes[@]}"; do \
	    ( for step in $${lane//,/ }; do \
	        start=$$(date +%s); status=0; \
	        if (($${#lanes[@]} > 1)); then \
	          $(MAKE) --no-print-directory $$step > $(STEP_LOGS)/$$step.log 2>&1 || status=$$?; \
	        else \
	          echo "=== $$step"; \
	          $(MAKE) --no-print-directory $$step || status=$$?; \
	        fi; \
	        echo "$$status $$(($$(date +%s) - start))" > $(STEP_LOGS)/$$step.status; \
	      done ) & \
	  done; \
	  wait; \
	  for step in "$${steps[@]}"; do \
	    if (($${#lanes[@]} > 1)); then echo "=== $$step"; cat $(STEP_LOGS)/$$step.log; fi; \
	    status=1; seconds=0; \
	    if [[ -s $(STEP_LOGS)/$$step.status ]]; then read -r status seconds < $(STEP_LOGS)/$$step.status; fi; \
	    if ((status == 0)); then passed=$$((passed + 1)); echo "$$step: passed, $$seconds s"; \
	    else failed=$$((failed + 1)); echo "$$step: FAILED, $$seconds s"; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# The routed databases come from the flow's later stages, which name them
# SLICE_FINAL and TOP_FINAL.
.PHONY: route-slice route-top signoff-slice signoff-top
route-slice: $(or $(SLICE_FINAL),missing-flow)
route-top: $(or $(TOP_FINAL),missing-flow)
signoff-slice:
	signoff run signoff/$(SLICE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
signoff-top:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The 1.10 GHz revision of each level, with its own configuration. The
# top's needs the slice's revision to have passed whole first.
.PHONY: signoff-slice-eco signoff-top-eco
signoff-slice-eco:
	signoff run signoff/$(SLICE)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
signoff-top-eco:
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Every level from synthesis to GDS and its whole sign-off, then the own
# checks on the placed and routed results, each followed by its test on a
# bad input. The top's layout is built beside the slice's sign-off, which
# reads only the slice's files, and the own checks run beside the top's
# sign-off; the top's drop check reads that sign-off's power report and so
# comes after it. At most 4 + 4 + 4 threads run at once (SIGNOFF_JOBS,
# THREADS).
SIGNOFF_STEPS := synth-slice synth-top reset-crossing reset-crossing-bad bench \
                 place-slice equiv-slice route-slice slice-eco equiv-eco-slice equiv-eco-bad \
                 signoff-slice+signoff-slice-eco+place-top,equiv-top,route-top,bumps-check,bumps-check-bad,top-eco,equiv-eco-top,handoff \
                 signoff-top+signoff-top-eco+flat-timing,flat-timing-bad,clock-tree,clock-tree-bad,utilization,utilization-bad,slvt-share,slvt-share-bad,scan-shift,scan-shift-final,scan-shift-bad,scan-shift-final-bad,reset-x-placed,reset-x-final,reset-x-bad,reset-x-final-bad \
                 ir-top ir-top-eco ir-top-bad

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The two levels' partial sign-offs, the slice's flow and its checks, and
# the top's early run go side by side: at most 4 + 4 + 4 + 2 threads of the
# machine's 15 (SIGNOFF_JOBS, THREADS, EARLY_JOBS).
CI_STEPS := check-tools utilization-bad reset-crossing reset-crossing-bad \
            signoff-design-slice+signoff-design-top+place-slice,equiv-slice,early-slice,flow-checks+early-top

.PHONY: ci flow-checks
flow-checks: $(or $(FLOW_CHECKS),missing-flow)

ci:
	$(call run_steps,$(CI_STEPS))

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help versions
help:
	@echo "targets: synth-slice synth-top bench model place-slice place-top route-slice route-top slice-eco top-eco handoff equiv equiv-eco early ci signoff"

versions:
	$(TOOL_VERSIONS)

# ----------------------------------------------------------------------------
# Committed pictures: the flow's placed pictures, scaled for the documents
# ----------------------------------------------------------------------------

.PHONY: doc-pictures
doc-pictures: pictures routed-pictures
	mkdir -p doc/images
	convert $(BUILD)/$(TOP)/pictures/placed.png -resize 900x doc/images/$(TOP)_placed.png
	convert $(BUILD)/$(SLICE)/pictures/placed.png -resize 500x doc/images/$(SLICE)_placed.png
	convert $(BUILD)/$(SLICE)/pictures/congestion.png -resize 500x doc/images/$(SLICE)_congestion.png
	convert $(BUILD)/$(TOP)/pictures/routed.png -resize 900x doc/images/$(TOP)_routed.png
	convert $(BUILD)/$(SLICE)/pictures/routed.png -resize 500x doc/images/$(SLICE)_routed.png
