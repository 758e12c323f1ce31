# ============================================================================
# checks.mk
# Four-state reset check and scan shift simulation
# ============================================================================

CHECKS_BUILD    := $(or $(BUILD),build)
CHECKS_PLATFORM := $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
SIM4_RUN        ?= tools/sim4.sh

# ----------------------------------------------------------------------------
# Placed netlists in Verilog
# ----------------------------------------------------------------------------

# Stage whose DEF is simulated; a later stage of the flow can take its place.
SCAN_STAGE ?= 7_detail_place

CHECKS_NETLISTS := $(CHECKS_BUILD)/checks/netlists
SLICE_SCAN_NETLIST := $(CHECKS_NETLISTS)/wbu_slice/$(SCAN_STAGE).v
TOP_SCAN_NETLIST   := $(CHECKS_NETLISTS)/swamphen_wbu/$(SCAN_STAGE).v

$(CHECKS_NETLISTS)/%/$(SCAN_STAGE).v: $(CHECKS_BUILD)/%/$(SCAN_STAGE).def checks/scan_shift/netlist.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(CHECKS_PLATFORM) PLACED_DEF=$< NETLIST_OUT=$@ \
	  BLOCK_LEF=$(if $(filter swamphen_wbu,$*),$(CHECKS_BUILD)/wbu_slice/wbu_slice.lef) \
	  openroad -no_splash -exit checks/scan_shift/netlist.tcl > $(@D)/netlist.log 2>&1 || \
	  { tail -n 20 $(@D)/netlist.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# Netlists that run besides the RTL: synth, or placed (the stage above)
RESET_X_NETLIST ?= synth

ifeq ($(RESET_X_NETLIST),placed)
RESET_X_SLICE := $(SLICE_SCAN_NETLIST)
RESET_X_TOP   := $(TOP_SCAN_NETLIST)
else
RESET_X_SLICE := $(CHECKS_BUILD)/synth/wbu_slice/synth.v
RESET_X_TOP   := $(CHECKS_BUILD)/synth/swamphen_wbu/synth.v
endif

.PHONY: reset-x reset-x-bad
reset-x: $(RESET_X_SLICE) $(RESET_X_TOP)
	@export SIM4=$(SIM4_RUN); failed=0; \
	bash checks/reset_x/run.sh wbu_slice rtl || failed=$$((failed + 1)); \
	bash checks/reset_x/run.sh swamphen_wbu rtl || failed=$$((failed + 1)); \
	bash checks/reset_x/run.sh wbu_slice $(RESET_X_NETLIST) $(RESET_X_SLICE) || failed=$$((failed + 1)); \
	bash checks/reset_x/run.sh swamphen_wbu $(RESET_X_NETLIST) $(RESET_X_TOP) $(RESET_X_SLICE) || failed=$$((failed + 1)); \
	test $$failed -eq 0

# Each broken variant must fail: an unknown reset into slice 1 of the top's
# RTL, and a slice netlist whose md_flushed register has lost its reset.
reset-x-bad: $(RESET_X_SLICE)
	@export SIM4=$(SIM4_RUN); \
	bash checks/reset_x/run.sh swamphen_wbu rtl --bad; \
	bash checks/reset_x/run.sh wbu_slice $(RESET_X_NETLIST) $(RESET_X_SLICE) --bad

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SLICE_CHAIN_RECORD := wbu_slice=$(CHECKS_BUILD)/wbu_slice/scan_chains.txt
TOP_CHAIN_RECORD   := swamphen_wbu=$(CHECKS_BUILD)/swamphen_wbu/scan_chains.txt

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad
scan_shift_slice = bash checks/scan_shift/run.sh wbu_slice $(SLICE_SCAN_NETLIST) --record $(SLICE_CHAIN_RECORD)
scan_shift_top   = bash checks/scan_shift/run.sh swamphen_wbu $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST) \
                     --record $(SLICE_CHAIN_RECORD) --record $(TOP_CHAIN_RECORD)

scan-shift: $(SLICE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@export SIM4=$(SIM4_RUN); failed=0; \
	$(scan_shift_slice) || failed=$$((failed + 1)); \
	$(scan_shift_top) || failed=$$((failed + 1)); \
	test $$failed -eq 0

scan-shift-slice: $(SLICE_SCAN_NETLIST)
	@SIM4=$(SIM4_RUN) $(scan_shift_slice)

scan-shift-top: $(SLICE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@SIM4=$(SIM4_RUN) $(scan_shift_top)

# A copy of the slice with one chain link cut must fail on that chain.
scan-shift-bad: $(SLICE_SCAN_NETLIST)
	@SIM4=$(SIM4_RUN) bash checks/scan_shift/run.sh wbu_slice $< --record $(SLICE_CHAIN_RECORD) --bad
