# ECO1: FORWARDED CORE CLOCK
# A functional ECO on the routed top. The RTL and bench changes are a patch, applied to a copy
# under build/eco1/src. The patched top is synthesized for the proof of the final netlist, and
# the ECO itself is a stage on the routed top.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_RTL := $(call design_files,eco/harq_top_eco1.json)
ECO1_BENCH := $(wildcard tb/*.sv tb/models/*)

$(ECO1_DIR)/src.inputs: eco/eco1.patch $(TOP_RTL) $(ECO1_BENCH)
	$(content_stamp)

$(ECO1_SRC)/applied: $(ECO1_DIR)/src.inputs
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch
	touch $@

$(ECO1_RTL): $(ECO1_SRC)/applied

.PHONY: eco1_source
eco1_source: $(ECO1_SRC)/applied

# SYNTHESIS OF THE PATCHED TOP
$(ECO1_DIR)/synth/inputs: $(ECO1_RTL) eco/harq_top_eco1.json constraints/harq_top_eco1.func.sdc \
    pll/core_pll_ss.lib pll/core_pll.lef tools/synth.tcl $(SYNTH_DIR)/tool.version
	$(content_stamp)

$(ECO1_DIR)/synth/harq_top.v: $(ECO1_DIR)/synth/inputs
	$(call synthesize,harq_top,$(@D),constraints/harq_top_eco1.func.sdc,$(ECO1_RTL))

.PHONY: eco1_synth
eco1_synth: $(ECO1_DIR)/synth/harq_top.v

# THE ECO ON THE ROUTED TOP
# One session: the edits, placement of the new cells alone, repair, routing of
# the changed nets, then the hold of shift as in the top's flow.
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_SDC := constraints/harq_top_eco1.func.sdc
ECO1_SHIFT_SDC := constraints/harq_top_eco1.shift.sdc

$(ECO1_LAYOUT)/1_eco1.inputs: $(LAYOUT_DIR)/harq_top/final.odb $(LAYOUT_DIR)/harq_top/final.spef flow/eco1.tcl \
    flow/eco1_settings.tcl flow/load.tcl flow/harq_top_settings.tcl $(harq_top_SDC) $(ECO1_SDC) \
    $(harq_top_BLOCK_LEFS) $(harq_top_BLOCK_LIBS) $(LAYOUT_HOOKS)
	$(content_stamp)

$(ECO1_LAYOUT)/1_eco1.odb: $(ECO1_LAYOUT)/1_eco1.inputs
	@mkdir -p $(ECO1_LAYOUT)/logs $(ECO1_LAYOUT)/reports
	DESIGN=harq_top STAGE_INPUT=$(LAYOUT_DIR)/harq_top/final.odb STAGE_OUTPUT=$@ \
	  SDC=$(harq_top_SDC) ECO_SDC=$(ECO1_SDC) BLOCK_LEFS="$(harq_top_BLOCK_LEFS)" BLOCK_LIBS="$(harq_top_BLOCK_LIBS)" \
	  CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1 \
	  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) FLOW_CHECKS=$(FLOW_CHECKS) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) RESULTS_DIR=$(ECO1_LAYOUT) REPORTS_DIR=$(ECO1_LAYOUT)/reports \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) flow/eco1.tcl \
	  > $(ECO1_LAYOUT)/logs/1_eco1.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/1_eco1.log; exit 1; }
	@test -s $@

.PHONY: eco1_layout
eco1_layout: $(ECO1_LAYOUT)/1_eco1.odb

$(ECO1_LAYOUT)/2_shift_eco.inputs: $(ECO1_LAYOUT)/1_eco1.odb flow/eco.tcl flow/shift_eco.tcl flow/load.tcl \
    flow/harq_top_settings.tcl $(ECO1_SHIFT_SDC) $(harq_top_BLOCK_LEFS) $(harq_top_BLOCK_LIBS) $(LAYOUT_HOOKS)
	$(content_stamp)

$(ECO1_LAYOUT)/2_shift_eco.odb: $(ECO1_LAYOUT)/2_shift_eco.inputs
	DESIGN=harq_top STAGE_INPUT=$(ECO1_LAYOUT)/1_eco1.odb STAGE_OUTPUT=$@ MODE=shift \
	  SDC=$(ECO1_SHIFT_SDC) BLOCK_LEFS="$(harq_top_BLOCK_LEFS)" BLOCK_LIBS="$(harq_top_BLOCK_LIBS)" \
	  CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1 \
	  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) FLOW_CHECKS=$(FLOW_CHECKS) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) RESULTS_DIR=$(ECO1_LAYOUT) REPORTS_DIR=$(ECO1_LAYOUT)/reports \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) flow/shift_eco.tcl \
	  > $(ECO1_LAYOUT)/logs/2_shift_eco.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/2_shift_eco.log; exit 1; }
	@test -s $@

$(ECO1_LAYOUT)/final.odb: $(ECO1_LAYOUT)/2_shift_eco.odb
	cp $< $@

$(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v $(ECO1_LAYOUT)/final.spef: $(ECO1_LAYOUT)/2_shift_eco.odb
	@test -s $@

# GDS AND PICTURE
$(ECO1_LAYOUT)/gds.inputs: $(ECO1_LAYOUT)/final.def flow/merge_gds.py $(harq_top_BLOCK_LEFS) $(harq_top_BLOCK_GDS)
	$(content_stamp)

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/gds.inputs
	klayout -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) -rd design=$(ECO1_LAYOUT)/final.def \
	  -rd lefs="$(harq_top_BLOCK_LEFS)" -rd layouts="$(harq_top_BLOCK_GDS)" -rd black_boxes="$(harq_top_BLACK_BOXES)" \
	  -rd output=$@ \
	  > $(ECO1_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/gds.log; exit 1; }

$(ECO1_LAYOUT)/final.png: $(ECO1_LAYOUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(harq_top_BLOCK_LEFS)" \
	  openroad -exit -no_init -no_splash -threads $(LAYOUT_THREADS) flow/picture.tcl \
	  > $(ECO1_LAYOUT)/logs/picture.log 2>&1

# The forwarded clock's branch from the gate round the PLL ring to the pin. The
# highlights need the viewer's own session, off screen.
ECO1_BRANCH_AREA := 0 120 130 210
$(ECO1_LAYOUT)/branch.png: $(ECO1_LAYOUT)/final.def flow/picture_branch.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_AREA="$(ECO1_BRANCH_AREA)" \
	  PICTURE_NETS="core_clk eco1_core_clk_*" PICTURE_CELLS="eco1_core_clk_* u_clock_reset.u_forward_gate.u_icg" \
	  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(harq_top_BLOCK_LEFS)" \
	  openroad -gui -no_init -no_splash -threads $(LAYOUT_THREADS) flow/picture_branch.tcl < /dev/null \
	  > $(ECO1_LAYOUT)/logs/branch.log 2>&1

.PHONY: eco1_final eco1_gds
eco1_final: $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.def
eco1_gds: $(ECO1_LAYOUT)/final.gds $(ECO1_LAYOUT)/final.png $(ECO1_LAYOUT)/branch.png

# ABSTRACT AND TIMING VIEWS OF THE ECO'S TOP
# As the top's, one corner a session, from the ECO's constraints without the driving cells.
$(ECO1_LAYOUT)/views.sdc: $(ECO1_SDC)
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

$(ECO1_LAYOUT)/views_%.inputs: $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.spef $(ECO1_LAYOUT)/views.sdc \
    flow/views.tcl flow/load.tcl flow/harq_top_settings.tcl $(harq_top_BLOCK_LEFS) $(harq_top_VIEW_LIBS) $(LAYOUT_HOOKS)
	$(content_stamp)

$(ECO1_LAYOUT)/harq_top_%.lib: $(ECO1_LAYOUT)/views_%.inputs
	DESIGN=harq_top STAGE_INPUT=$(ECO1_LAYOUT)/final.odb CORNER=$* CLOCK_TREE_BUILT=1 \
	  SDC=$(ECO1_LAYOUT)/views.sdc BLOCK_LEFS="$(harq_top_BLOCK_LEFS)" BLOCK_LIBS="$(harq_top_VIEW_LIBS)" \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  RESULTS_DIR=$(ECO1_LAYOUT) REPORTS_DIR=$(ECO1_LAYOUT)/reports \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) flow/views.tcl \
	  > $(ECO1_LAYOUT)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/views_$*.log; exit 1; }

$(ECO1_LAYOUT)/harq_top.lef: $(ECO1_LAYOUT)/harq_top_ss.lib

.SECONDARY: $(foreach corner,$(LAYOUT_CORNERS),$(ECO1_LAYOUT)/views_$(corner).inputs)

# RELEASE
# The release is the routed slice under the ECO's top. build/release gathers each level's
# layout, constraints, bench and sign-off output under the level's name, so that the hand-off
# views and the own checks read the release by the same paths at both levels. The
# build folder may be a link, so the links to the sources are absolute.
RELEASE_LINKS := $(RELEASE_DIR)/links

$(RELEASE_LINKS): eco/eco1.mk
	@mkdir -p $(RELEASE_LAYOUT) $(RELEASE_CONSTRAINTS) $(RELEASE_SIGNOFF)
	ln -sfn ../../layout/harq_slice $(RELEASE_LAYOUT)/harq_slice
	ln -sfn ../../eco1/layout $(RELEASE_LAYOUT)/harq_top
	for mode in func shift; do \
	  ln -sfn $(CURDIR)/constraints/harq_slice.$$mode.sdc $(RELEASE_CONSTRAINTS)/harq_slice.$$mode.sdc; \
	  ln -sfn $(CURDIR)/constraints/harq_top_eco1.$$mode.sdc $(RELEASE_CONSTRAINTS)/harq_top.$$mode.sdc; \
	done
	ln -sfn ../../signoff/harq_slice $(RELEASE_SIGNOFF)/harq_slice
	ln -sfn ../../signoff/harq_top_eco1 $(RELEASE_SIGNOFF)/harq_top
	ln -sfn ../eco1/src/tb $(RELEASE_TB)
	touch $@

$(RELEASE_LAYOUT)/harq_slice/%: $(LAYOUT_DIR)/harq_slice/% | $(RELEASE_LINKS)
	@test -e $@

$(RELEASE_LAYOUT)/harq_top/%: $(ECO1_LAYOUT)/% | $(RELEASE_LINKS)
	@test -e $@

$(RELEASE_CONSTRAINTS)/%.sdc: | $(RELEASE_LINKS)
	@test -e $@

$(RELEASE_TB)/%.sv: $(ECO1_SRC)/applied | $(RELEASE_LINKS)
	@test -e $@

.PHONY: release_links
release_links: $(RELEASE_LINKS)

# Files reached through the links are the levels' own, never intermediate.
.PRECIOUS: $(RELEASE_LAYOUT)/harq_slice/% $(RELEASE_LAYOUT)/harq_top/% $(ECO1_LAYOUT)/harq_top_%.lib \
  $(ECO1_LAYOUT)/harq_top.lef $(ECO1_LAYOUT)/views.sdc
