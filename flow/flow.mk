# ============================================================================
# flow.mk
# Physical stages of wbu_slice and swamphen_wbu
# ============================================================================

# The router's command comes from tools/tools.mk as $(PNR_RUN), with its
# own options for the clock tree as $(PNR_CTS_ARGS) and its own check after
# detailed routing as $(PNR_ROUTE_CHECK).

BUILD          ?= build
PLATFORM_DIR   ?= /opt/orfs/flow/platforms/asap7
FLOW_PERIOD    ?= $(or $(REPAIR_PERIOD),909)
BASE_PERIOD    ?= 952
OPENROAD       ?= openroad
PYTHON         ?= python3

LEVELS         := wbu_slice swamphen_wbu
PERIODS        := $(FLOW_PERIOD) $(BASE_PERIOD)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

wbu_slice_FLOW         := flow/slice
wbu_slice_NETLIST      ?= $(BUILD)/synth/wbu_slice/synth.v
wbu_slice_SDC          ?= constraints/wbu_slice.func.sdc
wbu_slice_BLOCK_LEF    :=
wbu_slice_BLOCK_LIB    :=
wbu_slice_BLOCK_DEF    :=

swamphen_wbu_FLOW      := flow/top
swamphen_wbu_NETLIST   ?= $(BUILD)/synth/swamphen_wbu/synth.v
swamphen_wbu_SDC       ?= constraints/swamphen_wbu.func.sdc
swamphen_wbu_BLOCK_LEF := $(BUILD)/wbu_slice/wbu_slice.routed.lef
swamphen_wbu_BLOCK_LIB := $(BUILD)/wbu_slice/wbu_slice.slow.lib
swamphen_wbu_BLOCK_DEF := $(BUILD)/wbu_slice/3_pins.def
swamphen_wbu_BLOCK_GDS := $(BUILD)/wbu_slice/final.gds

# The top is placed and routed against the routed slice. Stages that load
# more than one corner take the slice's view of each.
swamphen_wbu_BLOCK_VIEWS := SS:$(BUILD)/wbu_slice/wbu_slice.slow.lib \
                            TT:$(BUILD)/wbu_slice/wbu_slice.typical.lib \
                            FF:$(BUILD)/wbu_slice/wbu_slice.fast.lib

# ----------------------------------------------------------------------------
# Stages: script, previous stage and further inputs
# ----------------------------------------------------------------------------

script_1_floorplan     = $($(1)_FLOW)/floorplan.tcl
script_2_grid          = $($(1)_FLOW)/grid.tcl
script_3_pins          = $($(1)_FLOW)/pins.tcl
script_4_scan_swap     = flow/scan_swap.tcl
script_5_global_place  = flow/global_place.tcl
script_6_scan_stitch   = flow/scan_stitch.tcl
script_7_detail_place  = flow/detail_place.tcl

# The top's own stages time the slices by their view at each corner, keep
# the slices' clock pins on the tree and route the mode links on M6.
script_8_clock_tree    = $(if $($(1)_BLOCK_VIEWS),flow/top/clock_tree.tcl,flow/clock_tree.tcl)
script_9_repair_timing = $(if $($(1)_BLOCK_VIEWS),flow/top/repair_timing.tcl,flow/repair_timing.tcl)
script_10_global_route = $(if $($(1)_BLOCK_VIEWS),flow/top/global_route.tcl,flow/global_route.tcl)
script_11_detail_route = flow/detail_route.tcl
script_12_antenna      = flow/antenna.tcl
script_13_fill         = flow/fill.tcl
script_final           = $(if $($(1)_BLOCK_VIEWS),flow/top/final.tcl,flow/final.tcl)

before_2_grid          := 1_floorplan
before_3_pins          := 2_grid
before_4_scan_swap     := 3_pins
before_5_global_place  := 4_scan_swap
before_6_scan_stitch   := 5_global_place
before_7_detail_place  := 6_scan_stitch
before_8_clock_tree    := 7_detail_place
before_9_repair_timing := 8_clock_tree
before_10_global_route := 9_repair_timing
before_11_detail_route := 10_global_route
before_12_antenna      := 11_detail_route
before_13_fill         := 12_antenna
before_final           := 13_fill

inputs_1_floorplan     = $($(1)_NETLIST) $($(1)_BLOCK_LEF)
inputs_3_pins          = flow/pins.py $($(1)_BLOCK_DEF) $(if $($(1)_BLOCK_VIEWS),flow/top/links.tcl)
inputs_4_scan_swap     = flow/scan.tcl
inputs_5_global_place  = $($(1)_SDC) $($(1)_BLOCK_LIB)
inputs_6_scan_stitch   = flow/scan.tcl
inputs_7_detail_place  = $($(1)_SDC) $($(1)_BLOCK_LIB)
inputs_8_clock_tree    = $($(1)_SDC) $($(1)_BLOCK_LIB) $(call top_inputs,$(1))
inputs_9_repair_timing = $($(1)_SDC) $($(1)_BLOCK_LIB) $(call top_inputs,$(1))
inputs_10_global_route = $($(1)_SDC) $($(1)_BLOCK_LIB) $(call top_inputs,$(1))
inputs_11_detail_route = $($(1)_SDC) $($(1)_BLOCK_LIB) $(PNR_ROUTE_CHECK)
inputs_12_antenna      = $($(1)_SDC) $($(1)_BLOCK_LIB)
inputs_final           = $($(1)_SDC) $($(1)_BLOCK_LIB) $(call top_inputs,$(1))

# The top's own stage scripts share its libraries and link nets, and read
# the slice's views at every corner.
top_inputs             = $(if $($(1)_BLOCK_VIEWS),flow/top/common.tcl $(foreach view,$($(1)_BLOCK_VIEWS),$(lastword $(subst :, ,$(view)))))

# Files that a stage writes beside its database and DEF
outputs_final          = final.v final.spef

# Tool options that a stage's result depends on
options_8_clock_tree   = $(PNR_CTS_ARGS)

# The pin plan is drawn from the floorplan's DEF (and the slice's pins for
# the top) before the stage that places the pins.
prepare_3_pins = $(PYTHON) flow/pins.py \
	$(if $($(1)_BLOCK_DEF),top --block-def $($(1)_BLOCK_DEF),slice) \
	--def $(BUILD)/$(1)/2_grid.def --settings $($(1)_FLOW)/settings.tcl --out $(BUILD)/$(1)/pin_plan.tcl

# ----------------------------------------------------------------------------
# Content digests
# ----------------------------------------------------------------------------

# A stage is redone when the digest of its inputs changes: the digest file
# is rewritten only then, so make's dates follow content, not touches. The
# router's version counts as an input too.
pnr_version := $(shell $(PNR_VERSION) 2>/dev/null | head -1)

define digest
	@mkdir -p $(dir $(1))
	@{ echo 'period=$(FLOW_PERIOD) platform=$(PLATFORM_DIR) router=$(pnr_version) $(3)'; \
	  sha256sum $(2) | sed 's/ .*//'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(1:.inputs=) changed"; fi
endef

stage_env = \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	DESIGN_NAME=$(1) \
	FLOW_DIR=flow \
	LEVEL_SETTINGS=$($(1)_FLOW)/settings.tcl \
	RESULTS_DIR=$(BUILD)/$(1) \
	REPORTS_DIR=$(BUILD)/$(1)/reports \
	NETLIST=$($(1)_NETLIST) \
	SDC_FILE=$($(1)_SDC) \
	FLOW_PERIOD=$(FLOW_PERIOD) \
	BASE_PERIOD=$(BASE_PERIOD) \
	BLOCK_LEF=$($(1)_BLOCK_LEF) \
	BLOCK_LIB=$($(1)_BLOCK_LIB) \
	$(if $($(1)_BLOCK_VIEWS),BLOCK_VIEWS='$(strip $($(1)_BLOCK_VIEWS))') \
	PNR_CTS_ARGS='$(PNR_CTS_ARGS)' \
	ROUTE_CHECK=$(PNR_ROUTE_CHECK)

# $(1) level, $(2) script, $(3) log name, $(4) further environment
run_pnr = \
	mkdir -p $(BUILD)/$(1)/logs && \
	$(stage_env) $(4) $(PNR_RUN) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 || \
	{ tail -20 $(BUILD)/$(1)/logs/$(3).log; echo "$(1) $(3) failed, log in $(BUILD)/$(1)/logs/$(3).log"; exit 1; }

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------

# Every stage reads the block's abstract, so a change of it alone, which
# leaves the floorplan's DEF as it was, still reaches the router.
# $(1) level, $(2) stage
define stage_rules
$(BUILD)/$(1)/$(2).inputs: FORCE $(if $(before_$(2)),$(BUILD)/$(1)/$(before_$(2)).def) \
  $(call script_$(2),$(1)) flow/common.tcl $($(1)_FLOW)/settings.tcl $(call inputs_$(2),$(1)) $($(1)_BLOCK_LEF)
	$$(call digest,$$@,$$(filter-out FORCE,$$^),$(options_$(2)))

$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def $(addprefix $(BUILD)/$(1)/,$(outputs_$(2))) &: \
  $(BUILD)/$(1)/$(2).inputs
	@echo "$(1) $(2)"
	$(if $(prepare_$(2)),@$(call prepare_$(2),$(1)))
	@$$(call run_pnr,$(1),$(call script_$(2),$(1)),$(2))
endef

PLACE_STAGES := 1_floorplan 2_grid 3_pins 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place
ROUTE_STAGES := 8_clock_tree 9_repair_timing 10_global_route 11_detail_route 12_antenna 13_fill final

$(foreach level,$(LEVELS),$(foreach stage,$(PLACE_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# ----------------------------------------------------------------------------
# GDS of the routed slice
# ----------------------------------------------------------------------------

KIT_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout of its SRAMs, so they stay empty cells that the
# decks take as black boxes.
GDS_EMPTY_CELLS := fake.*

# $(1) stage, $(2) log
define slice_gds_rules
$(BUILD)/wbu_slice/$(1).gds.inputs: FORCE $(BUILD)/wbu_slice/$(1).def flow/merge_gds.py
	$$(call digest,$$@,$$(filter-out FORCE,$$^) $(KIT_LEF_FILES) $(KIT_GDS_FILES),$(GDS_EMPTY_CELLS))

$(BUILD)/wbu_slice/$(1).gds: $(BUILD)/wbu_slice/$(1).gds.inputs
	@echo "wbu_slice $(1) gds"
	@klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=wbu_slice \
	  -rd def=$(BUILD)/wbu_slice/$(1).def -rd lefs="$(KIT_LEF_FILES)" -rd cells="$(KIT_GDS_FILES)" \
	  -rd empty='$(GDS_EMPTY_CELLS)' -rd out=$$@ > $(BUILD)/wbu_slice/logs/$(2) 2>&1 || \
	  { rm -f $$@; tail -20 $(BUILD)/wbu_slice/logs/$(2); exit 1; }
endef

$(eval $(call slice_gds_rules,final,gds.log))

# ----------------------------------------------------------------------------
# GDS of the routed top, with the slice's layout in each slice
# ----------------------------------------------------------------------------

# The top is merged with the kit's cells and its own SRAMs first, the slice
# cells left empty; the slice's GDS then fills them, sharing the kit's
# cells by name.
TOP_LEF_FILES := $(KIT_LEF_FILES) $(foreach macro,fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)

# $(1) stage, $(2) the top's own GDS, $(3) log, $(4) slice abstract, $(5) slice GDS
define top_gds_rules
$(BUILD)/swamphen_wbu/$(1).gds.inputs: FORCE $(BUILD)/swamphen_wbu/$(1).def $(5) \
  flow/merge_gds.py flow/top/add_blocks.py
	$$(call digest,$$@,$$(filter-out FORCE,$$^) $(TOP_LEF_FILES) $(4) $(KIT_GDS_FILES),$(GDS_EMPTY_CELLS))

$(BUILD)/swamphen_wbu/$(1).gds: $(BUILD)/swamphen_wbu/$(1).gds.inputs
	@echo "swamphen_wbu $(1) gds"
	@klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=swamphen_wbu \
	  -rd def=$(BUILD)/swamphen_wbu/$(1).def -rd lefs="$(TOP_LEF_FILES) $(abspath $(4))" -rd cells="$(KIT_GDS_FILES)" \
	  -rd empty='$(GDS_EMPTY_CELLS)|wbu_slice' -rd out=$(BUILD)/swamphen_wbu/$(2) \
	  > $(BUILD)/swamphen_wbu/logs/$(3) 2>&1 || \
	  { tail -20 $(BUILD)/swamphen_wbu/logs/$(3); exit 1; }
	@klayout -zz -r flow/top/add_blocks.py -rd top_gds=$(BUILD)/swamphen_wbu/$(2) \
	  -rd blocks=$(5) -rd cells="$(KIT_GDS_FILES)" -rd out=$$@ \
	  >> $(BUILD)/swamphen_wbu/logs/$(3) 2>&1 || \
	  { rm -f $$@; tail -20 $(BUILD)/swamphen_wbu/logs/$(3); exit 1; }
endef

$(eval $(call top_gds_rules,final,top_only.gds,gds.log,$(swamphen_wbu_BLOCK_LEF),$(swamphen_wbu_BLOCK_GDS)))

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

# The placed slice's abstract and slow view let the top start before the
# slice is routed; the routed slice gives the hand-off views, one corner a
# session.
$(BUILD)/wbu_slice/views.inputs: FORCE $(BUILD)/wbu_slice/7_detail_place.def flow/views.tcl flow/common.tcl \
  flow/slice/settings.tcl $(wbu_slice_SDC)
	$(call digest,$@,$(filter-out FORCE,$^))

$(BUILD)/wbu_slice/wbu_slice.lef $(BUILD)/wbu_slice/wbu_slice.lib &: $(BUILD)/wbu_slice/views.inputs
	@echo "wbu_slice views"
	@$(call run_pnr,wbu_slice,flow/views.tcl,views,VIEW_STAGE=7_detail_place VIEW_CORNER=SS \
	  VIEW_LIB=$(BUILD)/wbu_slice/wbu_slice.lib VIEW_LEF=$(BUILD)/wbu_slice/wbu_slice.lef)

VIEW_CORNERS := slow:SS typical:TT fast:FF

# $(1) views, $(2) database
define slice_view_inputs
$(BUILD)/wbu_slice/$(1)_views.inputs: FORCE $(BUILD)/wbu_slice/$(2).def $(BUILD)/wbu_slice/$(2).spef \
  flow/views.tcl flow/edge_abstract.py flow/common.tcl flow/slice/settings.tcl $(wbu_slice_SDC)
	$$(call digest,$$@,$$(filter-out FORCE,$$^))
endef

$(eval $(call slice_view_inputs,routed,final))
$(eval $(call slice_view_inputs,eco,eco))

# The slow view's session also writes the routed abstract, with the slice's
# wiring near its edges drawn in.
# $(1) role, $(2) corner, $(3) database, $(4) name of the views, $(5) log suffix
define view_rules
$(BUILD)/wbu_slice/$(4).$(1).lib $(if $(filter slow,$(1)),$(BUILD)/wbu_slice/$(4).routed.lef) &: \
  $(BUILD)/wbu_slice/$(if $(filter eco,$(3)),eco,routed)_views.inputs
	@echo "wbu_slice $(3) $(1) view"
	@$$(call run_pnr,wbu_slice,flow/views.tcl,views_$(1)$(5),VIEW_STAGE=$(3) VIEW_CORNER=$(2) \
	  VIEW_LIB=$(BUILD)/wbu_slice/$(4).$(1).lib \
	  VIEW_LEF=$(if $(filter slow,$(1)),$(BUILD)/wbu_slice/$(4).routed.lef) \
	  $(if $(filter slow,$(1)),VIEW_SHAPES=$(BUILD)/wbu_slice/edge_shapes$(5).txt))
	$(if $(filter slow,$(1)),@$(PYTHON) flow/edge_abstract.py --lef $(BUILD)/wbu_slice/$(4).routed.lef \
	  --shapes $(BUILD)/wbu_slice/edge_shapes$(5).txt > $(BUILD)/wbu_slice/logs/edge_abstract$(5).log 2>&1 || \
	  { rm -f $(BUILD)/wbu_slice/$(4).routed.lef; tail -20 $(BUILD)/wbu_slice/logs/edge_abstract$(5).log; exit 1; })
endef

$(foreach view,$(VIEW_CORNERS),$(eval $(call view_rules,$(word 1,$(subst :, ,$(view))),$(word 2,$(subst :, ,$(view))),final,wbu_slice,)))
$(foreach view,$(VIEW_CORNERS),$(eval $(call view_rules,$(word 1,$(subst :, ,$(view))),$(word 2,$(subst :, ,$(view))),eco,wbu_slice_eco,_eco)))

SLICE_VIEWS := $(BUILD)/wbu_slice/wbu_slice.routed.lef \
               $(foreach view,$(VIEW_CORNERS),$(BUILD)/wbu_slice/wbu_slice.$(word 1,$(subst :, ,$(view))).lib)
SLICE_FINAL := $(addprefix $(BUILD)/wbu_slice/,final.odb final.def final.v final.spef final.gds) $(SLICE_VIEWS)

SLICE_ECO_LEF   := $(BUILD)/wbu_slice/wbu_slice_eco.routed.lef
SLICE_ECO_VIEWS := SS:$(BUILD)/wbu_slice/wbu_slice_eco.slow.lib \
                   TT:$(BUILD)/wbu_slice/wbu_slice_eco.typical.lib \
                   FF:$(BUILD)/wbu_slice/wbu_slice_eco.fast.lib
SLICE_ECO_LIBS  := $(foreach view,$(SLICE_ECO_VIEWS),$(lastword $(subst :, ,$(view))))

# ----------------------------------------------------------------------------
# Views of the routed top and of its ECO, one corner a session
# ----------------------------------------------------------------------------

# $(1) views, $(2) database, $(3) the slice's views
define top_view_inputs
$(BUILD)/swamphen_wbu/$(1)_views.inputs: FORCE $(BUILD)/swamphen_wbu/$(2).def $(BUILD)/swamphen_wbu/$(2).spef \
  flow/top/views.tcl flow/common.tcl flow/top/common.tcl flow/top/settings.tcl $(swamphen_wbu_SDC) \
  $(3)
	$$(call digest,$$@,$$(filter-out FORCE,$$^))
endef

$(eval $(call top_view_inputs,routed,final,$(foreach view,$(swamphen_wbu_BLOCK_VIEWS),$(lastword $(subst :, ,$(view))))))
$(eval $(call top_view_inputs,eco,eco,$(SLICE_ECO_LIBS)))

# $(1) role, $(2) corner, $(3) database, $(4) name of the views
define top_view_rules
$(BUILD)/swamphen_wbu/$(4).$(1).lib $(if $(filter slow,$(1)),$(BUILD)/swamphen_wbu/$(4).lef) &: \
  $(BUILD)/swamphen_wbu/$(3)_views.inputs
	@echo "swamphen_wbu $(3) $(1) view"
	@$$(call run_pnr,swamphen_wbu,flow/top/views.tcl,views_$(3)_$(1),VIEW_STAGE=$(if $(filter eco,$(3)),eco,final) \
	  VIEW_CORNER=$(2) VIEW_LIB=$(BUILD)/swamphen_wbu/$(4).$(1).lib \
	  VIEW_LEF=$(if $(filter slow,$(1)),$(BUILD)/swamphen_wbu/$(4).lef))
endef

$(foreach view,$(VIEW_CORNERS),$(eval $(call top_view_rules,$(word 1,$(subst :, ,$(view))),$(word 2,$(subst :, ,$(view))),routed,swamphen_wbu)))
$(foreach view,$(VIEW_CORNERS),$(eval $(call top_view_rules,$(word 1,$(subst :, ,$(view))),$(word 2,$(subst :, ,$(view))),eco,swamphen_wbu_eco)))

TOP_VIEWS := $(BUILD)/swamphen_wbu/swamphen_wbu.lef \
             $(foreach view,$(VIEW_CORNERS),$(BUILD)/swamphen_wbu/swamphen_wbu.$(word 1,$(subst :, ,$(view))).lib)
TOP_FINAL := $(addprefix $(BUILD)/swamphen_wbu/,final.odb final.def final.v final.spef final.gds) $(TOP_VIEWS)
TOP_ECO_VIEWS := $(BUILD)/swamphen_wbu/swamphen_wbu_eco.lef \
                 $(foreach view,$(VIEW_CORNERS),$(BUILD)/swamphen_wbu/swamphen_wbu_eco.$(word 1,$(subst :, ,$(view))).lib)

# ----------------------------------------------------------------------------
# Timing ECO of each routed level
# ----------------------------------------------------------------------------

# The ECO takes a routed level to the final period by resizing and repair,
# then routes, fills and extracts it again. It reads only that level's
# routed database and parasitics, and always starts again from them. The
# top's round times the slices by the views of the slice's round, and routes
# against the abstract of the slice's round.
script_eco     = flow/eco.tcl
before_eco    := final
inputs_eco     = $($(1)_SDC) $(if $($(1)_BLOCK_VIEWS),flow/top/common.tcl flow/top/eco_delay_cells.tcl flow/top/eco_block_view.tcl $(SLICE_ECO_LIBS) $(SLICE_ECO_LEF)) $(BUILD)/$(1)/final.spef
outputs_eco    = eco.v eco.spef

# The ECO runs on a thread count of its own, so that it is redone alike
# whatever count the rest of the flow is given. Its prerequisites keep the
# flow's count.
ECO_THREADS   := 4
options_eco    = threads=$(ECO_THREADS)

$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),eco)))
$(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,eco.odb eco.def $(outputs_eco))): \
  private override THREADS := $(ECO_THREADS)
$(addprefix $(BUILD)/swamphen_wbu/,eco.odb eco.def $(outputs_eco)) $(TOP_ECO_VIEWS): \
  private swamphen_wbu_BLOCK_VIEWS := $(SLICE_ECO_VIEWS)
$(addprefix $(BUILD)/swamphen_wbu/,eco.odb eco.def $(outputs_eco)) $(TOP_ECO_VIEWS): \
  private swamphen_wbu_BLOCK_LIB := $(BUILD)/wbu_slice/wbu_slice_eco.slow.lib
$(addprefix $(BUILD)/swamphen_wbu/,eco.odb eco.def $(outputs_eco)): \
  private swamphen_wbu_BLOCK_LEF := $(SLICE_ECO_LEF)

$(eval $(call slice_gds_rules,eco,eco_gds.log))
$(eval $(call top_gds_rules,eco,eco_top_only.gds,eco_gds.log,$(SLICE_ECO_LEF),$(BUILD)/wbu_slice/eco.gds))

SLICE_ECO := $(addprefix $(BUILD)/wbu_slice/,eco.odb eco.def eco.v eco.spef eco.gds) $(SLICE_ECO_LEF) $(SLICE_ECO_LIBS)
TOP_ECO   := $(addprefix $(BUILD)/swamphen_wbu/,eco.odb eco.def eco.v eco.spef eco.gds)

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

# The base and the 1.10 GHz revision each get a folder, and in it a folder
# a level with its routed database as ODB and DEF, GDS, abstract, Liberty at
# each corner, netlist, slow-corner parasitics and the constraints of each
# mode, each revision from its own databases.
HANDOFF_DIR := $(BUILD)/handoff

# $(1) revision, $(2) level, $(3) database, $(4) name of the views, $(5) abstract, $(6) further constraints
define handoff_level
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	$(foreach kind,odb def gds v spef,cp $(BUILD)/$(2)/$(3).$(kind) $(HANDOFF_DIR)/$(1)/$(2)/$(2).$(kind);)
	cp $(5) $(HANDOFF_DIR)/$(1)/$(2)/$(2).lef
	$(foreach view,$(VIEW_CORNERS),cp $(BUILD)/$(2)/$(4).$(word 1,$(subst :, ,$(view))).lib \
	  $(HANDOFF_DIR)/$(1)/$(2)/$(2).$(word 1,$(subst :, ,$(view))).lib;)
	cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $(6) $(HANDOFF_DIR)/$(1)/$(2)/
endef

handoff: $(SLICE_FINAL) $(TOP_FINAL) $(SLICE_ECO) $(TOP_ECO) $(TOP_ECO_VIEWS)
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,base,wbu_slice,final,wbu_slice,$(BUILD)/wbu_slice/wbu_slice.routed.lef,)
	$(call handoff_level,base,swamphen_wbu,final,swamphen_wbu,$(BUILD)/swamphen_wbu/swamphen_wbu.lef,)
	$(call handoff_level,eco,wbu_slice,eco,wbu_slice_eco,$(SLICE_ECO_LEF),constraints/mclk_eco.sdc)
	$(call handoff_level,eco,swamphen_wbu,eco,swamphen_wbu_eco,$(BUILD)/swamphen_wbu/swamphen_wbu_eco.lef,constraints/mclk_eco.sdc)
	@echo "hand-off views in $(HANDOFF_DIR)/base and $(HANDOFF_DIR)/eco"

# ----------------------------------------------------------------------------
# Placed timing at both periods, and a trial global route
# ----------------------------------------------------------------------------

# The top is timed on trial global routes, which price the links on the
# layers that cross the slices.
timing_script = $(if $($(1)_BLOCK_VIEWS),flow/top/timing.tcl,flow/timing.tcl)

define report_rules
$(BUILD)/$(1)/reports/placed.$(2).timing.rpt $(BUILD)/$(1)/reports/placed.$(2).internal.rpt &: \
  $(BUILD)/$(1)/7_detail_place.def $(call timing_script,$(1)) flow/common.tcl $($(1)_SDC) $($(1)_BLOCK_LIB) \
  $(call top_inputs,$(1))
	@echo "$(1) placed timing at $(2) ps"
	@$$(call run_pnr,$(1),$(call timing_script,$(1)),timing_$(2),REPORT_PERIOD=$(2))
endef

define congestion_rules
$(BUILD)/$(1)/logs/congestion.log: $(BUILD)/$(1)/7_detail_place.def flow/congestion.tcl $($(1)_FLOW)/settings.tcl
	@echo "$(1) trial global route"
	@$$(call run_pnr,$(1),flow/congestion.tcl,congestion)
endef

$(foreach level,$(LEVELS),$(foreach period,$(PERIODS),$(eval $(call report_rules,$(level),$(period)))))
$(foreach level,$(LEVELS),$(eval $(call congestion_rules,$(level))))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# $(1) level, $(2) pictures
define picture_rules
$(2) &: $(BUILD)/$(1)/7_detail_place.def $($(1)_BLOCK_LEF) flow/pictures.tcl
	@echo "$(1) pictures"
	@mkdir -p $(BUILD)/$(1)/logs
	@$(call stage_env,$(1)) PICTURE_DEF=$(BUILD)/$(1)/7_detail_place.def QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/pictures.tcl > $(BUILD)/$(1)/logs/pictures.log 2>&1
endef

$(eval $(call picture_rules,wbu_slice,$(BUILD)/wbu_slice/pictures/placed.png $(BUILD)/wbu_slice/pictures/congestion.png))
$(eval $(call picture_rules,swamphen_wbu,$(BUILD)/swamphen_wbu/pictures/placed.png))

# $(1) level: the routed picture, without fill and supply straps
define routed_picture_rules
$(BUILD)/$(1)/pictures/routed.png: $(BUILD)/$(1)/final.def $(if $($(1)_BLOCK_LEF),$(BUILD)/wbu_slice/wbu_slice.routed.lef) flow/pictures_routed.tcl
	@echo "$(1) routed picture"
	@mkdir -p $(BUILD)/$(1)/logs
	@$(call stage_env,$(1)) BLOCK_LEF=$(if $($(1)_BLOCK_LEF),$(BUILD)/wbu_slice/wbu_slice.routed.lef) \
	  PICTURE_DEF=$(BUILD)/$(1)/final.def QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/pictures_routed.tcl > $(BUILD)/$(1)/logs/routed_picture.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call routed_picture_rules,$(level))))

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

floorplan-check-%: $(BUILD)/%/7_detail_place.def
	@$(call stage_env,$*) CHECK_DEF=$< $(OPENROAD) -no_splash -exit checks/floorplan_check.tcl

# The check must also be seen to fail: a slice floorplan with a macro turned
# the wrong way, a macro without halo, a channel pin on the west edge and
# no chains.
floorplan-check-test:
	@mkdir -p $(BUILD)
	@if $(call stage_env,wbu_slice) CHECK_DEF=tests/cases/floorplan_bad.def $(OPENROAD) -no_splash -exit \
	    checks/floorplan_check.tcl > $(BUILD)/floorplan_check_test.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@for item in macro_orientation halos pin_sides scan_chains; do \
	  grep -q "^FAIL $$item" $(BUILD)/floorplan_check_test.log || \
	    { echo "floorplan check missed $$item"; exit 1; }; done
	@grep "^FAIL" $(BUILD)/floorplan_check_test.log
	@echo "floorplan check caught the bad floorplan"

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# signoff/swamphen_wbu.bumps.toml is generated by flow/top/bumps.py from the
# top's grid. 'bumps' writes it again. 'bumps-check' fails when the committed
# file differs from what the grid gives, and 'bumps-check-bad' shows that it
# does on a copy with one feed point moved by 1 um.
BUMPS_FILE ?= signoff/swamphen_wbu.bumps.toml
BUMPS_DIR  := $(BUILD)/bumps
bumps_run   = python3 flow/top/bumps.py --def $(BUILD)/swamphen_wbu/2_grid.def \
  --settings flow/top/settings.tcl --out $(1)

bumps: $(BUILD)/swamphen_wbu/2_grid.def
	$(call bumps_run,$(BUMPS_FILE))

bumps-check: $(BUILD)/swamphen_wbu/2_grid.def
	@mkdir -p $(BUMPS_DIR)
	@$(call bumps_run,$(BUMPS_DIR)/swamphen_wbu.bumps.toml) > /dev/null
	@diff -u $(BUMPS_FILE) $(BUMPS_DIR)/swamphen_wbu.bumps.toml > $(BUMPS_DIR)/diff.txt || \
	  { head -n 20 $(BUMPS_DIR)/diff.txt; echo "bumps-check: $(BUMPS_FILE) differs from the top's grid"; exit 1; }
	@echo "bumps-check: $(BUMPS_FILE) equals the feed points of the top's grid"

bumps-check-bad: $(BUILD)/swamphen_wbu/2_grid.def
	@mkdir -p $(BUMPS_DIR)/bad
	@sed '0,/\["M9", 18\.120, 5\.140\]/s//["M9", 19.120, 5.140]/' $(BUMPS_FILE) > $(BUMPS_DIR)/bad/swamphen_wbu.bumps.toml
	@! cmp -s $(BUMPS_FILE) $(BUMPS_DIR)/bad/swamphen_wbu.bumps.toml || { echo "bumps-check-bad: the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory bumps-check BUMPS_FILE=$(BUMPS_DIR)/bad/swamphen_wbu.bumps.toml > $(BUMPS_DIR)/bad/check.log 2>&1; then \
	  cat $(BUMPS_DIR)/bad/check.log; echo "bumps-check-bad: a moved feed point passed"; exit 1; fi
	@grep -q 'differs from the top' $(BUMPS_DIR)/bad/check.log || { cat $(BUMPS_DIR)/bad/check.log; echo "bumps-check-bad: failed for another reason"; exit 1; }
	@echo "bumps-check-bad: the moved feed point failed, as it should"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

slice-place: $(BUILD)/wbu_slice/7_detail_place.odb $(BUILD)/wbu_slice/wbu_slice.lef
slice-route: $(SLICE_FINAL)
top-route: $(TOP_FINAL)
slice-eco: $(SLICE_ECO)
top-eco: $(TOP_ECO)
top-place: $(BUILD)/swamphen_wbu/7_detail_place.odb
place: slice-place top-place
placed-timing: $(foreach level,$(LEVELS),$(foreach period,$(PERIODS),$(BUILD)/$(level)/reports/placed.$(period).timing.rpt))
congestion: $(foreach level,$(LEVELS),$(BUILD)/$(level)/logs/congestion.log)
pictures: $(BUILD)/wbu_slice/pictures/placed.png $(BUILD)/swamphen_wbu/pictures/placed.png
routed-pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/pictures/routed.png)
floorplan-check: $(foreach level,$(LEVELS),floorplan-check-$(level))

FORCE:

.PHONY: FORCE bumps bumps-check bumps-check-bad slice-place slice-route slice-eco top-place top-route top-eco handoff place placed-timing congestion pictures routed-pictures floorplan-check floorplan-check-test
