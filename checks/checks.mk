# ============================================================================
# checks.mk
# Scan, reset, timing, clock, utilization and SLVT checks
# ============================================================================

CHECKS_BUILD    := $(or $(BUILD),build)
CHECKS_PLATFORM := $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
SIM4_RUN        ?= tools/sim4.sh

# ----------------------------------------------------------------------------
# Placed netlists in Verilog
# ----------------------------------------------------------------------------

# Stage whose DEF is simulated; a later stage of the flow can take its place,
# and final takes the routed netlists that the flow writes.
SCAN_STAGE ?= 7_detail_place

CHECKS_NETLISTS := $(CHECKS_BUILD)/checks/netlists
ifeq ($(SCAN_STAGE),final)
SLICE_SCAN_NETLIST := $(CHECKS_BUILD)/wbu_slice/final.v
TOP_SCAN_NETLIST   := $(CHECKS_BUILD)/swamphen_wbu/final.v
else
SLICE_SCAN_NETLIST := $(CHECKS_NETLISTS)/wbu_slice/$(SCAN_STAGE).v
TOP_SCAN_NETLIST   := $(CHECKS_NETLISTS)/swamphen_wbu/$(SCAN_STAGE).v
endif

# The top is placed with the routed slice's abstract, so its netlist is
# read with that abstract too.
CHECKS_SLICE_LEF := $(CHECKS_BUILD)/wbu_slice/wbu_slice.routed.lef
$(CHECKS_NETLISTS)/swamphen_wbu/$(SCAN_STAGE).v: $(CHECKS_SLICE_LEF)

$(CHECKS_NETLISTS)/%/$(SCAN_STAGE).v: $(CHECKS_BUILD)/%/$(SCAN_STAGE).def checks/scan_shift/netlist.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(CHECKS_PLATFORM) PLACED_DEF=$< NETLIST_OUT=$@ \
	  BLOCK_LEF=$(if $(filter swamphen_wbu,$*),$(CHECKS_SLICE_LEF)) \
	  openroad -no_splash -exit checks/scan_shift/netlist.tcl > $(@D)/netlist.log 2>&1 || \
	  { tail -n 20 $(@D)/netlist.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# Netlists that run besides the RTL: synth, placed (the stage above) or
# final (routed)
RESET_X_NETLIST ?= synth

ifeq ($(RESET_X_NETLIST),placed)
RESET_X_SLICE := $(SLICE_SCAN_NETLIST)
RESET_X_TOP   := $(TOP_SCAN_NETLIST)
else ifeq ($(RESET_X_NETLIST),final)
RESET_X_SLICE := $(CHECKS_BUILD)/wbu_slice/final.v
RESET_X_TOP   := $(CHECKS_BUILD)/swamphen_wbu/final.v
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
scan_shift_slice = SCAN_STAGE=$(SCAN_STAGE) bash checks/scan_shift/run.sh wbu_slice $(SLICE_SCAN_NETLIST) --record $(SLICE_CHAIN_RECORD)
scan_shift_top   = SCAN_STAGE=$(SCAN_STAGE) bash checks/scan_shift/run.sh swamphen_wbu $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST) \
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
	@SIM4=$(SIM4_RUN) SCAN_STAGE=$(SCAN_STAGE) bash checks/scan_shift/run.sh wbu_slice $< --record $(SLICE_CHAIN_RECORD) --bad

# ----------------------------------------------------------------------------
# Scan and reset on the placed and routed netlists
# ----------------------------------------------------------------------------

.PHONY: scan-shift-final scan-shift-final-bad reset-x-placed reset-x-final reset-x-final-bad
scan-shift-final:
	@$(MAKE) --no-print-directory scan-shift SCAN_STAGE=final
scan-shift-final-bad:
	@$(MAKE) --no-print-directory scan-shift-bad SCAN_STAGE=final
reset-x-placed:
	@$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=placed
reset-x-final:
	@$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=final
reset-x-final-bad:
	@$(MAKE) --no-print-directory reset-x-bad RESET_X_NETLIST=final

# ----------------------------------------------------------------------------
# Routed results of both levels
# ----------------------------------------------------------------------------

# The timer takes OpenROAD's Tcl; the router's own command serves, and
# reads its databases.
CHECKS_TIMER ?= $(PNR_RUN)
CHECKS_JOBS  ?= 2

SLICE_ROUTED_DB      := $(CHECKS_BUILD)/wbu_slice/final.odb
SLICE_ROUTED_NETLIST := $(CHECKS_BUILD)/wbu_slice/final.v
SLICE_ROUTED_SPEF    := $(CHECKS_BUILD)/wbu_slice/final.spef
TOP_ROUTED_DB        := $(CHECKS_BUILD)/swamphen_wbu/final.odb
TOP_ROUTED_NETLIST   := $(CHECKS_BUILD)/swamphen_wbu/final.v
TOP_ROUTED_SPEF      := $(CHECKS_BUILD)/swamphen_wbu/final.spef

flat_env = PLATFORM_DIR=$(CHECKS_PLATFORM) FLAT_RUN='$(CHECKS_TIMER)' FLAT_JOBS=$(CHECKS_JOBS) \
  TOP_NETLIST=$(TOP_ROUTED_NETLIST) TOP_SPEF=$(TOP_ROUTED_SPEF) \
  SLICE_NETLIST=$(SLICE_ROUTED_NETLIST) SLICE_SPEF=$(SLICE_ROUTED_SPEF)
clock_env = PLATFORM_DIR=$(CHECKS_PLATFORM) CLOCK_RUN='$(CHECKS_TIMER)' CLOCK_JOBS=$(CHECKS_JOBS) \
  SLICE_DB=$(SLICE_ROUTED_DB) SLICE_SPEF=$(SLICE_ROUTED_SPEF) SLICE_NETLIST=$(SLICE_ROUTED_NETLIST) \
  TOP_DB=$(TOP_ROUTED_DB) TOP_SPEF=$(TOP_ROUTED_SPEF) TOP_NETLIST=$(TOP_ROUTED_NETLIST) \
  SLICE_LIB_SLOW=$(CHECKS_BUILD)/wbu_slice/wbu_slice.slow.lib SLICE_LIB_FAST=$(CHECKS_BUILD)/wbu_slice/wbu_slice.fast.lib

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-bad
flat-timing: $(TOP_ROUTED_NETLIST) $(TOP_ROUTED_SPEF) $(SLICE_ROUTED_NETLIST) $(SLICE_ROUTED_SPEF)
	@$(flat_env) bash checks/flat_timing/run.sh $(CHECKS_BUILD)/checks/flat_timing

# A functional clock of 600 ps must end in negative setup slack, which the
# check prints and fails on.
flat-timing-bad: $(TOP_ROUTED_NETLIST) $(TOP_ROUTED_SPEF) $(SLICE_ROUTED_NETLIST) $(SLICE_ROUTED_SPEF)
	@if $(flat_env) FLAT_PERIOD=600 bash checks/flat_timing/run.sh $(CHECKS_BUILD)/checks/flat_timing_bad func:SS \
	    > $(CHECKS_BUILD)/checks/flat_timing_bad.log 2>&1; then \
	  echo "flat-timing passed at 600 ps, so the check is blind"; exit 1; fi
	@grep -E '^FLAT func SS FAIL: setup WNS -[0-9]' $(CHECKS_BUILD)/checks/flat_timing_bad.log || \
	  { tail -n 5 $(CHECKS_BUILD)/checks/flat_timing_bad.log; echo "flat-timing failed at 600 ps without the setup figure"; exit 1; }
	@echo "flat-timing caught the 600 ps clock"

# ----------------------------------------------------------------------------
# Clock insertion and skew, each level and flat
# ----------------------------------------------------------------------------

.PHONY: clock-tree clock-tree-bad
clock-tree: $(SLICE_ROUTED_DB) $(SLICE_ROUTED_SPEF) $(SLICE_ROUTED_NETLIST) \
  $(TOP_ROUTED_DB) $(TOP_ROUTED_SPEF) $(TOP_ROUTED_NETLIST)
	@$(clock_env) bash checks/clock_tree/run.sh $(CHECKS_BUILD)/checks/clock_tree

# The routed slice with its clock nets taken out of the SPEF must not be
# measured, since its figures would be those of bare pins.
clock-tree-bad: $(SLICE_ROUTED_DB) $(SLICE_ROUTED_SPEF)
	@mkdir -p $(CHECKS_BUILD)/checks
	@python3 checks/clock_tree/strip_nets.py $(SLICE_ROUTED_SPEF) $(CHECKS_BUILD)/checks/no_clock_nets.spef '^clknet_'
	@if $(clock_env) SLICE_SPEF=$(CHECKS_BUILD)/checks/no_clock_nets.spef CLOCK_JOBS=1 \
	    bash checks/clock_tree/run.sh $(CHECKS_BUILD)/checks/clock_tree_bad wbu_slice:SS \
	    > $(CHECKS_BUILD)/checks/clock_tree_bad.log 2>&1; then \
	  echo "clock-tree measured a slice without clock parasitics, so the check is blind"; exit 1; fi
	@grep -E '^CLOCK wbu_slice SS cannot run: [0-9]+ loaded drivers have no parasitics' \
	    $(CHECKS_BUILD)/checks/clock_tree_bad/wbu_slice.SS.log || \
	  { tail -n 5 $(CHECKS_BUILD)/checks/clock_tree_bad.log; echo "clock-tree failed for another reason"; exit 1; }
	@echo "clock-tree refused the slice without clock parasitics"

# ----------------------------------------------------------------------------
# Utilization of each partition
# ----------------------------------------------------------------------------

utilization_run = UTIL_LEVEL=$(1) UTIL_DB=$(2) PLATFORM_DIR=$(CHECKS_PLATFORM) $(CHECKS_TIMER) checks/utilization/utilization.tcl

# The figure is printed against the target; only a database that cannot be
# measured fails.
.PHONY: utilization utilization-bad
utilization: $(SLICE_ROUTED_DB) $(TOP_ROUTED_DB)
	@mkdir -p $(CHECKS_BUILD)/checks; failed=0; \
	for pair in wbu_slice=$(SLICE_ROUTED_DB) swamphen_wbu=$(TOP_ROUTED_DB); do \
	  level=$${pair%%=*}; log=$(CHECKS_BUILD)/checks/utilization.$$level.log; \
	  $(call utilization_run,$$level,$${pair#*=}) > $$log 2>&1 || true; \
	  grep -E "^UTILIZATION $$level" $$log || { tail -n 3 $$log; echo "UTILIZATION $$level did not run"; }; \
	  grep -qE "^UTILIZATION $$level: .*(MET|MISSED)$$" $$log || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# A floorplan without rows has no core to measure and must fail; the bad
# floorplan of the floorplan check must be measured and missed.
utilization-bad:
	@mkdir -p $(CHECKS_BUILD)/checks
	@grep -v '^ROW' tests/cases/floorplan_bad.def > $(CHECKS_BUILD)/checks/no_rows.def
	@if $(call utilization_run,wbu_slice,$(CHECKS_BUILD)/checks/no_rows.def) > $(CHECKS_BUILD)/checks/utilization_bad.log 2>&1; then \
	  echo "utilization measured a floorplan without rows"; exit 1; fi
	@grep -E '^UTILIZATION wbu_slice cannot measure: .*no core area' $(CHECKS_BUILD)/checks/utilization_bad.log
	@$(call utilization_run,wbu_slice,tests/cases/floorplan_bad.def) > $(CHECKS_BUILD)/checks/utilization_missed.log 2>&1
	@grep -E '^UTILIZATION wbu_slice: .* MISSED$$' $(CHECKS_BUILD)/checks/utilization_missed.log || \
	  { tail -n 3 $(CHECKS_BUILD)/checks/utilization_missed.log; echo "utilization did not miss the bad floorplan"; exit 1; }
	@echo "utilization refused the floorplan without rows and missed the bad one"

# ----------------------------------------------------------------------------
# SLVT share of each level
# ----------------------------------------------------------------------------

.PHONY: slvt-share slvt-share-bad
slvt-share: $(SLICE_ROUTED_NETLIST) $(TOP_ROUTED_NETLIST)
	@failed=0; \
	python3 checks/slvt_share/slvt_share.py --level wbu_slice $(SLICE_ROUTED_NETLIST) || failed=$$((failed + 1)); \
	python3 checks/slvt_share/slvt_share.py --level swamphen_wbu $(TOP_ROUTED_NETLIST) || failed=$$((failed + 1)); \
	test $$failed -eq 0

# The routed slice with every RVT cell turned SLVT must miss.
slvt-share-bad: $(SLICE_ROUTED_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/checks
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $(CHECKS_BUILD)/checks/all_slvt.v
	@if python3 checks/slvt_share/slvt_share.py --level wbu_slice $(CHECKS_BUILD)/checks/all_slvt.v \
	    > $(CHECKS_BUILD)/checks/slvt_share_bad.log; then \
	  cat $(CHECKS_BUILD)/checks/slvt_share_bad.log; echo "slvt-share passed an all-SLVT slice"; exit 1; fi
	@grep -E '^SLVT wbu_slice: .* MISSED$$' $(CHECKS_BUILD)/checks/slvt_share_bad.log || \
	  { cat $(CHECKS_BUILD)/checks/slvt_share_bad.log; echo "slvt-share failed without the figure"; exit 1; }
	@echo "slvt-share caught the all-SLVT slice"

# ----------------------------------------------------------------------------
# Static drop of the top with the slices' power
# ----------------------------------------------------------------------------

# The power tables are those of the sign-off's last runs of each level. A
# slice's figure is its report's power_mw, or the stand-in until that run has
# ended; IR_TOP_SLICE_MW overrides both.
IR_TOP_RUN           ?= $(PNR_RUN)
IR_TOP_DEF           ?= $(CHECKS_BUILD)/swamphen_wbu/final.def
IR_TOP_BLOCK_LEF     ?= $(CHECKS_BUILD)/wbu_slice/wbu_slice.routed.lef
IR_TOP_BUMPS         ?= signoff/swamphen_wbu.bumps.toml
IR_TOP_POWER         ?= $(CHECKS_BUILD)/signoff/swamphen_wbu/power/instances.tsv
IR_TOP_SLICE_REPORT  ?= $(CHECKS_BUILD)/signoff/wbu_slice/report.json
IR_TOP_SLICE_POWER   ?= $(CHECKS_BUILD)/signoff/wbu_slice/power/instances.tsv
IR_TOP_SLICE_DEF     ?= $(CHECKS_BUILD)/wbu_slice/final.def
IR_TOP_SLICE_STANDIN ?= 62.4
IR_TOP_SLICE_MW      ?=

ir_top_run = PLATFORM_DIR=$(CHECKS_PLATFORM) python3 checks/ir_top/ir_top.py \
  --def $(1) --bumps $(2) --work $(3) $(4) \
  --block-lef $(IR_TOP_BLOCK_LEF) --limits signoff/swamphen_wbu.limits.toml --power $(IR_TOP_POWER) \
  --slice-report $(IR_TOP_SLICE_REPORT) --slice-standin $(IR_TOP_SLICE_STANDIN) \
  --slice-power $(IR_TOP_SLICE_POWER) --slice-def $(IR_TOP_SLICE_DEF) --slice-limits signoff/wbu_slice.limits.toml \
  --router '$(IR_TOP_RUN)'

.PHONY: ir-top ir-top-eco ir-top-bad
ir-top:
	@$(call ir_top_run,$(IR_TOP_DEF),$(IR_TOP_BUMPS),$(CHECKS_BUILD)/checks/ir_top,$(if $(IR_TOP_SLICE_MW),--slice-mw $(IR_TOP_SLICE_MW)))

# The same for the 1.10 GHz revision, from its own sign-off runs
ir-top-eco: IR_TOP_POWER = $(CHECKS_BUILD)/signoff/swamphen_wbu_eco/power/instances.tsv
ir-top-eco: IR_TOP_SLICE_REPORT = $(CHECKS_BUILD)/signoff/wbu_slice_eco/report.json
ir-top-eco: IR_TOP_SLICE_POWER = $(CHECKS_BUILD)/signoff/wbu_slice_eco/power/instances.tsv
ir-top-eco:
	@$(call ir_top_run,$(CHECKS_BUILD)/swamphen_wbu/eco.def,$(IR_TOP_BUMPS),$(CHECKS_BUILD)/checks/ir_top_eco,$(if $(IR_TOP_SLICE_MW),--slice-mw $(IR_TOP_SLICE_MW)))

# Each broken input must fail: the M6 straps cut over slice 2, the bumps
# moved off the die, and slices drawing ten times the stand-in.
IR_TOP_BAD := $(CHECKS_BUILD)/checks/ir_top_bad
ir-top-bad:
	@mkdir -p $(IR_TOP_BAD)
	@python3 checks/ir_top/bad_inputs.py cut --def $(IR_TOP_DEF) --lef $(IR_TOP_BLOCK_LEF) --instance u_slice2 \
	  --out $(IR_TOP_BAD)/no_m6.def
	@if $(call ir_top_run,$(IR_TOP_BAD)/no_m6.def,$(IR_TOP_BUMPS),$(IR_TOP_BAD)/no_m6) > $(IR_TOP_BAD)/no_m6.log; then \
	  cat $(IR_TOP_BAD)/no_m6.log; echo "ir-top passed a grid without M6 over u_slice2"; exit 1; fi
	@grep -E '^IR_TOP cannot run: no M6 strap of VDD reaches the pins of u_slice2$$' $(IR_TOP_BAD)/no_m6.log || \
	  { cat $(IR_TOP_BAD)/no_m6.log; echo "ir-top failed the cut grid for another reason"; exit 1; }
	@rm -f $(IR_TOP_BAD)/no_m6.def
	@python3 checks/ir_top/bad_inputs.py shift --bumps $(IR_TOP_BUMPS) --dx 700 --out $(IR_TOP_BAD)/off_die.bumps.toml
	@if $(call ir_top_run,$(IR_TOP_DEF),$(IR_TOP_BAD)/off_die.bumps.toml,$(IR_TOP_BAD)/off_die) > $(IR_TOP_BAD)/off_die.log; then \
	  cat $(IR_TOP_BAD)/off_die.log; echo "ir-top passed bumps off the die"; exit 1; fi
	@grep -E '^IR_TOP cannot run: the feed point of VDD at .* lies on no M9 wire of the net$$' $(IR_TOP_BAD)/off_die.log || \
	  { cat $(IR_TOP_BAD)/off_die.log; echo "ir-top failed the bumps off the die for another reason"; exit 1; }
	@if $(call ir_top_run,$(IR_TOP_DEF),$(IR_TOP_BUMPS),$(IR_TOP_BAD)/overload,--slice-mw 624) > $(IR_TOP_BAD)/overload.log; then \
	  cat $(IR_TOP_BAD)/overload.log; echo "ir-top passed slices of 624 mW"; exit 1; fi
	@grep -E '^IR_TOP VDD: .* MISSED$$' $(IR_TOP_BAD)/overload.log || \
	  { cat $(IR_TOP_BAD)/overload.log; echo "ir-top failed the 624 mW slices without the figure"; exit 1; }
	@echo "ir-top refused the cut grid and the bumps off the die, and missed the 624 mW slices"

# ----------------------------------------------------------------------------
# Asynchronous resets into registers read across clocks
# ----------------------------------------------------------------------------

RESET_CROSSING_NETLIST ?= $(CHECKS_BUILD)/synth/swamphen_wbu/synth.v
RESET_CROSSING_BAD     := $(CHECKS_BUILD)/checks/reset_crossing_bad
reset_crossing_run = RESET_RUN='$(CHECKS_TIMER)' PLATFORM_DIR=$(CHECKS_PLATFORM) \
  bash checks/reset_crossing/run.sh $(1) $(2) $(3)

.PHONY: reset-crossing reset-crossing-bad
reset-crossing: $(RESET_CROSSING_NETLIST)
	@$(call reset_crossing_run,swamphen_wbu,$<,$(CHECKS_BUILD)/checks/reset_crossing.log)

# The FIFO case must fail on its storage, which takes the synchronized reset
# through its write clock gate. A missing netlist, the case without its reset
# synchronizer, and the case with its read side moved out of the FIFO must
# not run.
reset-crossing-bad:
	@mkdir -p $(RESET_CROSSING_BAD)
	@if $(call reset_crossing_run,reset_crossing_bad,tests/cases/reset_crossing_bad.v,$(RESET_CROSSING_BAD)/fifo.log) > /dev/null; then \
	  echo "reset-crossing passed the FIFO case, so the check is blind"; exit 1; fi
	@grep -E '^RESET_CROSSING reset_crossing_bad offender: u_fifo\.storage\[0\] on mclk takes u_reset_sync\.sync_second/QN at CLK through clock gate u_fifo\.write_gate: .*inside crossing FIFO u_fifo$$' \
	    $(RESET_CROSSING_BAD)/fifo.log || \
	  { tail -n 3 $(RESET_CROSSING_BAD)/fifo.log; echo "reset-crossing failed the FIFO case for another reason"; exit 1; }
	@rm -f $(RESET_CROSSING_BAD)/missing.v
	@if $(call reset_crossing_run,swamphen_wbu,$(RESET_CROSSING_BAD)/missing.v,$(RESET_CROSSING_BAD)/missing.log) > /dev/null; then \
	  echo "reset-crossing passed a missing netlist"; exit 1; fi
	@grep -E '^RESET_CROSSING swamphen_wbu cannot run: RESET_NETLIST .* is missing or empty$$' $(RESET_CROSSING_BAD)/missing.log
	@sed 's/\.RESETN(mrst_n)/.RESETN(high)/' tests/cases/reset_crossing_bad.v > $(RESET_CROSSING_BAD)/no_synchronizer.v
	@if $(call reset_crossing_run,reset_crossing_bad,$(RESET_CROSSING_BAD)/no_synchronizer.v,$(RESET_CROSSING_BAD)/no_synchronizer.log) > /dev/null; then \
	  echo "reset-crossing passed a netlist without a reset synchronizer"; exit 1; fi
	@grep -E '^RESET_CROSSING reset_crossing_bad cannot run: .*no reset synchronizer was found$$' $(RESET_CROSSING_BAD)/no_synchronizer.log
	@sed -E 's/\\u_fifo\.(read_word|u_sync_write)/\\u_reader.\1/' tests/cases/reset_crossing_bad.v > $(RESET_CROSSING_BAD)/no_fifo.v
	@if $(call reset_crossing_run,reset_crossing_bad,$(RESET_CROSSING_BAD)/no_fifo.v,$(RESET_CROSSING_BAD)/no_fifo.log) > /dev/null; then \
	  echo "reset-crossing passed a netlist without a crossing FIFO"; exit 1; fi
	@grep -E '^RESET_CROSSING reset_crossing_bad cannot run: .*no crossing FIFO was found$$' $(RESET_CROSSING_BAD)/no_fifo.log
	@echo "reset-crossing caught the FIFO case and refused the missing netlist, the netlist without a reset synchronizer and the one without a crossing FIFO"
