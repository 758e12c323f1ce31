# ============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT) threads=$(THREADS)
SYNTH_REF      = $(SYNTH) ref
SYNTH_VERSION  = $(SYNTH) --version

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# The router takes OpenROAD's command line and Tcl, so flow scripts stay
# plain OpenROAD and the stock flow can be pointed at it.
PNR           := laypnr
PNR_EXE       := $(shell command -v $(PNR))
PNR_RUN        = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_VERSION    = $(PNR) --version

# The router's tree builder trades skew for slack unless bounded, and its
# own wiring check runs after detailed routing.
PNR_CTS_ARGS   := -max_skew 30
PNR_ROUTE_CHECK := tools/route_check.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM           := poppy
SIM_VERSION    = $(SIM) --version

# $(call sim_run,FILE_LIST,CELL_MODELS,TOP,PLUSARGS): compile and run at once,
# with the kit's cell models as a library and no timing checks
sim_run = $(SIM) sim -f $(1) $(addprefix -v ,$(2)) -nospecify --top $(3) $(4)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV         := eqcheck
EQUIV_SCRIPT  := tools/equiv.sh
EQUIV_JOBS    := $(wildcard tools/eqcheck/*)
EQUIV_RUN      = THREADS=$(THREADS) bash $(EQUIV_SCRIPT)
EQUIV_VERSION  = $(EQUIV) --version

TOOL_VERSIONS  = $(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff verilator openroad; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done
	@$(TOOL_VERSIONS)
