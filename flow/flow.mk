# LAYOUT
# LAYOUT_TOOL is set with the other tools. A stage reruns only when the
# content of one of its inputs changes: each stage depends on a stamp that
# holds the hash of its inputs and is rewritten only when that hash differs.
LAYOUT_THREADS ?= 8
FLOW_CHECKS ?= fail
LAYOUT_DIR ?= build/layout
SYNTH_DIR ?= build/synth
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_LEVELS := harq_slice harq_top

# Options that only the team's layout tool takes stay with the tools.
LAYOUT_HOOKS ?= tools/hooks/layout.tcl

harq_slice_NETLIST := $(SYNTH_DIR)/harq_slice/harq_slice.v
harq_slice_SDC := constraints/harq_slice.func.sdc
harq_slice_BLOCK_LEFS :=
harq_slice_BLOCK_LIBS :=
harq_slice_BLACK_BOXES := fakeram_*

harq_top_NETLIST := $(SYNTH_DIR)/harq_top/harq_top.v
harq_top_SDC := constraints/harq_top.func.sdc
harq_top_BLOCK_LEFS := pll/core_pll.lef $(LAYOUT_DIR)/harq_slice/harq_slice.lef
harq_top_BLOCK_LIBS := $(foreach corner,ss ff,pll/core_pll_$(corner).lib $(LAYOUT_DIR)/harq_slice/harq_slice_$(corner).lib)
harq_top_BLOCK_GDS := $(LAYOUT_DIR)/harq_slice/final.gds
harq_top_BLACK_BOXES := core_pll fakeram_*

# The top's capture paths between its clock domains exist only in shift, where
# one scan clock drives them all, so its hold gets a repair of its own there.
harq_top_SHIFT_SDC := constraints/harq_top.shift.sdc

# Repair behind the clock tree sees setup at SS and hold at FF in one session.
REPAIR_CORNERS := ss ff

define content_stamp
	@mkdir -p $(@D)
	@sha256sum $^ | sed 's| .*||' > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# stage script: the level's own where the levels differ, and the parts that
# both levels share in flow/STAGE_*.tcl
stage_script = $(firstword $(wildcard flow/$(1)_$(2).tcl) flow/$(2).tcl)

# $(1) level, $(2) stage, $(3) number, $(4) input, $(5) more environment, $(6) more inputs
define layout_stage
$(LAYOUT_DIR)/$(1)/$(3)_$(2).inputs: $(4) $(call stage_script,$(1),$(2)) $(wildcard flow/$(2)_*.tcl) flow/load.tcl \
    flow/$(1)_settings.tcl $$($(1)_SDC) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS) $(LAYOUT_HOOKS) $(6)
	$$(content_stamp)

$(LAYOUT_DIR)/$(1)/$(3)_$(2).odb: $(LAYOUT_DIR)/$(1)/$(3)_$(2).inputs
	@mkdir -p $(LAYOUT_DIR)/$(1)/logs $(LAYOUT_DIR)/$(1)/reports
	DESIGN=$(1) STAGE_INPUT=$(4) STAGE_OUTPUT=$$@ \
	  SDC=$$($(1)_SDC) BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" $(5) \
	  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) FLOW_CHECKS=$(FLOW_CHECKS) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) RESULTS_DIR=$(LAYOUT_DIR)/$(1) REPORTS_DIR=$(LAYOUT_DIR)/$(1)/reports \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) $(call stage_script,$(1),$(2)) \
	  > $(LAYOUT_DIR)/$(1)/logs/$(3)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1)/logs/$(3)_$(2).log; exit 1; }
	@test -s $$@
endef

# $(1) level
define layout_level
$(call layout_stage,$(1),floorplan,1,$$($(1)_NETLIST))
$(call layout_stage,$(1),scan_swap,2,$(LAYOUT_DIR)/$(1)/1_floorplan.odb)
$(call layout_stage,$(1),taps,3,$(LAYOUT_DIR)/$(1)/2_scan_swap.odb)
$(call layout_stage,$(1),grid,4,$(LAYOUT_DIR)/$(1)/3_taps.odb)
$(call layout_stage,$(1),global_place,5,$(LAYOUT_DIR)/$(1)/4_grid.odb)
$(call layout_stage,$(1),scan_stitch,6,$(LAYOUT_DIR)/$(1)/5_global_place.odb)
$(call layout_stage,$(1),place,7,$(LAYOUT_DIR)/$(1)/6_scan_stitch.odb)
$(call layout_stage,$(1),cts,8,$(LAYOUT_DIR)/$(1)/7_place.odb,CORNERS="$(REPAIR_CORNERS)")
$(call layout_stage,$(1),route,9,$(LAYOUT_DIR)/$(1)/8_cts.odb,CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1)
$(call layout_stage,$(1),eco,10,$(LAYOUT_DIR)/$(1)/9_route.odb,CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1)
$(if $($(1)_SHIFT_SDC),$(call layout_stage,$(1),shift_eco,11,$(LAYOUT_DIR)/$(1)/10_eco.odb,\
  CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1 SDC=$($(1)_SHIFT_SDC) MODE=shift,flow/eco.tcl $($(1)_SHIFT_SDC)))

# The last ECO stage writes the final database's DEF, netlist and SPEF.
$(1)_LAST_STAGE := $(if $($(1)_SHIFT_SDC),11_shift_eco,10_eco)

$(LAYOUT_DIR)/$(1)/final.odb: $(LAYOUT_DIR)/$(1)/$$($(1)_LAST_STAGE).odb
	cp $$< $$@

$(LAYOUT_DIR)/$(1)/final.def $(LAYOUT_DIR)/$(1)/final.v $(LAYOUT_DIR)/$(1)/final.spef: \
    $(LAYOUT_DIR)/$(1)/$$($(1)_LAST_STAGE).odb
	@test -s $$@

# GDS
# The router's DEF with the kit's cell layouts, and the blocks' own, kept as
# instances. The black boxes (SRAMs, PLL) have no layout and stay empty.
$(LAYOUT_DIR)/$(1)/gds.inputs: $(LAYOUT_DIR)/$(1)/final.def flow/merge_gds.py $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_GDS)
	$$(content_stamp)

$(LAYOUT_DIR)/$(1)/final.gds: $(LAYOUT_DIR)/$(1)/gds.inputs
	klayout -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) -rd design=$(LAYOUT_DIR)/$(1)/final.def \
	  -rd lefs="$$($(1)_BLOCK_LEFS)" -rd layouts="$$($(1)_BLOCK_GDS)" -rd black_boxes="$$($(1)_BLACK_BOXES)" \
	  -rd output=$$@ \
	  > $(LAYOUT_DIR)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1)/logs/gds.log; exit 1; }

.PHONY: $(1)_place $(1)_floorplan $(1)_route $(1)_final $(1)_gds
$(1)_floorplan: $(LAYOUT_DIR)/$(1)/1_floorplan.odb
$(1)_place: $(LAYOUT_DIR)/$(1)/7_place.odb
$(1)_route: $(LAYOUT_DIR)/$(1)/9_route.odb
$(1)_final: $(LAYOUT_DIR)/$(1)/final.odb $(LAYOUT_DIR)/$(1)/final.def
$(1)_gds: $(LAYOUT_DIR)/$(1)/final.gds $(LAYOUT_DIR)/$(1)/final.png
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# ABSTRACT AND TIMING VIEWS
# From each routed level and its extracted wires, one corner a session, from
# an SDC without the driving cells. The top reads the slice's; the chip reads
# the top's.
LAYOUT_CORNERS := ss tt ff
harq_slice_VIEW_LIBS :=
harq_top_VIEW_LIBS := $(foreach corner,$(LAYOUT_CORNERS),pll/core_pll_$(corner).lib \
  $(LAYOUT_DIR)/harq_slice/harq_slice_$(corner).lib)

# $(1) level
define layout_abstracts
$(LAYOUT_DIR)/$(1)/views.sdc: $$($(1)_SDC)
	@mkdir -p $$(@D)
	grep -v 'set_driving_cell' $$< > $$@

$(LAYOUT_DIR)/$(1)/views_%.inputs: $(LAYOUT_DIR)/$(1)/final.odb $(LAYOUT_DIR)/$(1)/final.spef \
    $(LAYOUT_DIR)/$(1)/views.sdc flow/views.tcl flow/load.tcl flow/$(1)_settings.tcl \
    $$($(1)_BLOCK_LEFS) $$($(1)_VIEW_LIBS) $(LAYOUT_HOOKS)
	$$(content_stamp)

$(LAYOUT_DIR)/$(1)/$(1)_%.lib: $(LAYOUT_DIR)/$(1)/views_%.inputs
	DESIGN=$(1) STAGE_INPUT=$(LAYOUT_DIR)/$(1)/final.odb CORNER=$$* CLOCK_TREE_BUILT=1 \
	  SDC=$(LAYOUT_DIR)/$(1)/views.sdc BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$$($(1)_VIEW_LIBS)" \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  RESULTS_DIR=$(LAYOUT_DIR)/$(1) REPORTS_DIR=$(LAYOUT_DIR)/$(1)/reports \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) flow/views.tcl \
	  > $(LAYOUT_DIR)/$(1)/logs/views_$$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1)/logs/views_$$*.log; exit 1; }

$(LAYOUT_DIR)/$(1)/$(1).lef: $(LAYOUT_DIR)/$(1)/$(1)_ss.lib

.SECONDARY: $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_DIR)/$(1)/views_$(corner).inputs)

.PHONY: $(1)_views
$(1)_views: $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_DIR)/$(1)/$(1)_$(corner).lib) \
    $(LAYOUT_DIR)/$(1)/$(1).lef $(LAYOUT_DIR)/$(1)/final.v $(LAYOUT_DIR)/$(1)/final.spef
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_abstracts,$(level))))

# HAND-OFF VIEWS
# build/views holds what the chip takes for each level of the release (the routed slice, and
# the top after the ECO eco1), and the PLL's views,
# which the top's timing views read. The parasitics handed off are those that
# the sign-off times, from the open extractor on the routed DEF with the kit's
# rules and via resistances. The layout tool's extraction of the same layout
# reads about 13% more capacitance per net and cannot stand in for it, so it is
# handed off beside them under its own name. The kit has one RC set, so the
# three corners' files hold the same extraction. The constraints are the
# project's, read once with all three corners and written again with every
# variable, collection and reference pin resolved.
VIEWS_DIR := build/views
VIEW_MODES := func shift
PLL_VIEWS := core_pll.lef $(foreach corner,$(LAYOUT_CORNERS),core_pll_$(corner).lib)
EXTRACTOR ?= openroad

# The PLL's committed views are generated again under build/pll, where the
# sign-off compares them with the committed ones.
.PHONY: pll_views
pll_views: pll/make_views.py
	python3 pll/make_views.py build/pll

$(VIEWS_DIR)/core_pll/%: pll/%
	@mkdir -p $(@D)
	cp $< $@

# $(1) level
define handoff_views
$(RELEASE_LAYOUT)/$(1)/rcx.inputs: $(RELEASE_LAYOUT)/$(1)/final.def scripts/extract_def.tcl $$($(1)_BLOCK_LEFS)
	$$(content_stamp)

$(VIEWS_DIR)/$(1)/$(1).ss.rcx.spef: $(RELEASE_LAYOUT)/$(1)/rcx.inputs
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" DEF=$(RELEASE_LAYOUT)/$(1)/final.def \
	  OUTPUT_SPEF=$$@ $(EXTRACTOR) -exit -no_init -no_splash -threads 1 scripts/extract_def.tcl \
	  > $(RELEASE_LAYOUT)/$(1)/logs/rcx.log 2>&1 || { tail -20 $(RELEASE_LAYOUT)/$(1)/logs/rcx.log; exit 1; }

$(VIEWS_DIR)/$(1)/$(1).tt.rcx.spef $(VIEWS_DIR)/$(1)/$(1).ff.rcx.spef: $(VIEWS_DIR)/$(1)/$(1).ss.rcx.spef
	cp $$< $$@

$(RELEASE_LAYOUT)/$(1)/handoff_sdc_%.inputs: $(foreach corner,$(LAYOUT_CORNERS),$(VIEWS_DIR)/$(1)/$(1).$(corner).rcx.spef) \
    $(RELEASE_CONSTRAINTS)/$(1).%.sdc flow/handoff_sdc.tcl $$($(1)_BLOCK_LEFS) $$($(1)_VIEW_LIBS)
	$$(content_stamp)

$(VIEWS_DIR)/$(1)/$(1).%.sdc: $(RELEASE_LAYOUT)/$(1)/handoff_sdc_%.inputs
	DESIGN=$(1) MODE=$$* PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" \
	  BLOCK_LIBS="$$($(1)_VIEW_LIBS)" DEF=$(RELEASE_LAYOUT)/$(1)/final.def \
	  SPEF=$(VIEWS_DIR)/$(1)/$(1).CORNER.rcx.spef SDC=$(RELEASE_CONSTRAINTS)/$(1).$$*.sdc OUTPUT_SDC=$$@ \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) flow/handoff_sdc.tcl \
	  > $(RELEASE_LAYOUT)/$(1)/logs/handoff_sdc_$$*.log 2>&1 || { tail -20 $(RELEASE_LAYOUT)/$(1)/logs/handoff_sdc_$$*.log; exit 1; }

$(VIEWS_DIR)/$(1)/$(1).gds: $(RELEASE_LAYOUT)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(RELEASE_LAYOUT)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).flow.spef: $(RELEASE_LAYOUT)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).lef: $(RELEASE_LAYOUT)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(RELEASE_LAYOUT)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(RELEASE_LAYOUT)/$(1)/handoff_sdc_$(mode).inputs)

$(1)_HANDOFF := $(addprefix $(VIEWS_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1).flow.spef \
  $(foreach corner,$(LAYOUT_CORNERS),$(1)_$(corner).lib $(1).$(corner).rcx.spef) \
  $(foreach mode,$(VIEW_MODES),$(1).$(mode).sdc))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_views,$(level))))

.PHONY: handoff_views
handoff_views: $(foreach level,$(LAYOUT_LEVELS),$($(level)_HANDOFF)) $(addprefix $(VIEWS_DIR)/core_pll/,$(PLL_VIEWS))

# BOTH LEVELS TO GDS
# The slice first, since the top reads its views and its GDS.
.PHONY: gds
gds: harq_slice_gds harq_top_gds

# FLOORPLAN CHECK AND PICTURE
# Both run in OpenROAD on the placed DEF.
$(LAYOUT_DIR)/%/7_place.def: $(LAYOUT_DIR)/%/7_place.odb
	@test -s $@

define layout_views
.PHONY: $(1)_check_floorplan
$(1)_check_floorplan: $(LAYOUT_DIR)/$(1)/7_place.def
	DESIGN=$(1) DEF=$$< SETTINGS=flow/$(1)_settings.tcl \
	  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" \
	  openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

$(LAYOUT_DIR)/$(1)/%.png: $(LAYOUT_DIR)/$(1)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE=$$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" \
	  openroad -exit -no_init -no_splash -threads $(LAYOUT_THREADS) flow/picture.tcl \
	  > $(LAYOUT_DIR)/$(1)/logs/picture.log 2>&1
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_views,$(level))))

.DELETE_ON_ERROR:
