# FLAT TIMING AND CLOCK REPORT
# On the levels of the release. Each session holds one mode at one corner and
# runs on its own, because a flat session holds both levels. The flat run fails
# on negative slack. Each level is also timed alone beside it, so that the flat
# figures can be compared.
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_LEVELS := harq_slice harq_top
CHECK_MODES := func shift
CHECK_CORNERS := ss ff
# The flat timing reads the flow's extraction, unless this names the sign-off
# command's output folder, whose extraction it then reads.
FLAT_SPEF_DIR ?=

FLAT_TIMING_INPUTS := $(foreach level,$(CHECK_LEVELS),$(RELEASE_LAYOUT)/$(level)/final.v $(RELEASE_LAYOUT)/$(level)/final.spef) \
  $(foreach corner,$(CHECK_CORNERS),$(RELEASE_LAYOUT)/harq_slice/harq_slice_$(corner).lib pll/core_pll_$(corner).lib) \
  $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(RELEASE_CONSTRAINTS)/$(level).$(mode).sdc)) \
  scripts/flat_timing.tcl

# The clock report also holds the forwarded clocks' slew to its limit at TT.
CLOCK_REPORT_CORNERS := ss tt ff
FORWARDED_SLEW_LIMIT_PS := 60
CLOCK_REPORT_INPUTS := $(foreach level,$(CHECK_LEVELS),$(RELEASE_LAYOUT)/$(level)/final.odb $(RELEASE_LAYOUT)/$(level)/final.spef) \
  $(foreach corner,$(CLOCK_REPORT_CORNERS),$(RELEASE_LAYOUT)/harq_slice/harq_slice_$(corner).lib pll/core_pll_$(corner).lib) \
  $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(RELEASE_CONSTRAINTS)/$(level).$(mode).sdc)) \
  scripts/clock_report.tcl

# $(1) script, $(2) level, $(3) mode, $(4) corner, $(5) output folder, $(6) more environment
check_session = CHECK_THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(RELEASE_LAYOUT) \
  CONSTRAINTS_DIR=$(RELEASE_CONSTRAINTS) \
  LEVEL=$(2) MODE=$(3) CORNER=$(4) OUTPUT_DIR=$(5) SPEF_DIR=$(FLAT_SPEF_DIR) $(6) \
  $(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) scripts/$(1).tcl > $(5)/$(2).$(3).$(4).log 2>&1

.PHONY: check_flat_timing check_flat_timing_case clock_report
check_flat_timing: $(FLAT_TIMING_INPUTS)
	@rm -rf $(CHECKS_DIR)/flat_timing
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    for level in $(CHECK_LEVELS) flat; do \
	      $(call check_session,flat_timing,$$level,$$mode,$$corner,$(CHECKS_DIR)/flat_timing) \
	        || { status=1; tail -3 $(CHECKS_DIR)/flat_timing/$$level.$$mode.$$corner.log; }; \
	      grep -h "^$$level $$mode $$corner:" $(CHECKS_DIR)/flat_timing/$$level.$$mode.$$corner.log; \
	    done; \
	  done; \
	done; \
	cat $(CHECKS_DIR)/flat_timing/*.summary; \
	exit $$status

# The check must fail on a core clock that no path meets, and on parasitics
# of another design.
check_flat_timing_case: $(FLAT_TIMING_INPUTS) tests/cases/flat_timing_fast_core_clock.sdc
	@rm -rf $(CHECKS_DIR)/flat_timing_case
	@mkdir -p $(CHECKS_DIR)/flat_timing_case
	! $(call check_session,flat_timing,flat,func,ss,$(CHECKS_DIR)/flat_timing_case,\
	  EXTRA_SDC=tests/cases/flat_timing_fast_core_clock.sdc)
	grep "^FAIL flat timing func ss" $(CHECKS_DIR)/flat_timing_case/flat.func.ss.log
	@mkdir -p $(CHECKS_DIR)/flat_timing_case/spef/harq_top/parasitics
	cp $(RELEASE_LAYOUT)/harq_slice/final.spef $(CHECKS_DIR)/flat_timing_case/spef/harq_top/parasitics/SS.spef
	! $(call check_session,flat_timing,harq_top,func,ss,$(CHECKS_DIR)/flat_timing_case,\
	  SPEF_DIR=$(CHECKS_DIR)/flat_timing_case/spef)
	grep "^FAIL unannotated nets" $(CHECKS_DIR)/flat_timing_case/harq_top.func.ss.log

clock_report: $(CLOCK_REPORT_INPUTS)
	@rm -rf $(CHECKS_DIR)/clock_report
	@mkdir -p $(CHECKS_DIR)/clock_report
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  for mode in $(CHECK_MODES); do \
	    for corner in $(CLOCK_REPORT_CORNERS); do \
	      $(call check_session,clock_report,$$level,$$mode,$$corner,$(CHECKS_DIR)/clock_report,\
	        FORWARDED_SLEW_LIMIT_PS=$(FORWARDED_SLEW_LIMIT_PS)) \
	        || { status=1; tail -3 $(CHECKS_DIR)/clock_report/$$level.$$mode.$$corner.log; }; \
	    done; \
	  done; \
	done; \
	cat $(CHECKS_DIR)/clock_report/*.rpt; \
	exit $$status

# The report must fail on a forwarded clock pin whose load slows its edges past the limit.
.PHONY: clock_report_case
clock_report_case: $(CLOCK_REPORT_INPUTS) tests/cases/forwarded_clock_heavy_load.sdc
	@rm -rf $(CHECKS_DIR)/clock_report_case
	@mkdir -p $(CHECKS_DIR)/clock_report_case
	! $(call check_session,clock_report,harq_top,func,tt,$(CHECKS_DIR)/clock_report_case,\
	  FORWARDED_SLEW_LIMIT_PS=$(FORWARDED_SLEW_LIMIT_PS) EXTRA_SDC=tests/cases/forwarded_clock_heavy_load.sdc)
	grep "FAIL slew at core_clk" $(CHECKS_DIR)/clock_report_case/harq_top.func.tt.log

# EXTRACTION COMPARISON
# A report, not a check: how the sign-off command's extraction of each level
# differs, net by net, from the flow's, on the same routed layout. It needs
# FLAT_SPEF_DIR to name the sign-off command's output folder.
.PHONY: compare_extraction
compare_extraction: $(foreach level,$(CHECK_LEVELS),$(LAYOUT_DIR)/$(level)/final.spef) scripts/spef_compare.py
	@test -n "$(FLAT_SPEF_DIR)" || { echo "compare_extraction needs FLAT_SPEF_DIR"; exit 1; }
	@for level in $(CHECK_LEVELS); do \
	  echo "=== $$level"; \
	  python3 scripts/spef_compare.py $(LAYOUT_DIR)/$$level/final.spef $(FLAT_SPEF_DIR)/$$level/parasitics/SS.spef || exit 1; \
	done

# The probe behind that comparison: the slice extracted again by the layout
# tool, once from the flow's database and once taken over from its DEF as the
# sign-off command takes it, each with the kit's via resistances; both are
# compared with the flow's extraction and with the sign-off's.
.PHONY: extraction_probe
extraction_probe: $(LAYOUT_DIR)/harq_slice/final.odb $(LAYOUT_DIR)/harq_slice/final.def \
    $(LAYOUT_DIR)/harq_slice/final.spef scripts/extract_def.tcl scripts/spef_compare.py
	@test -n "$(FLAT_SPEF_DIR)" || { echo "extraction_probe needs FLAT_SPEF_DIR"; exit 1; }
	@rm -rf $(CHECKS_DIR)/extraction_probe
	@mkdir -p $(CHECKS_DIR)/extraction_probe
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="" ODB=$(LAYOUT_DIR)/harq_slice/final.odb \
	  OUTPUT_SPEF=$(CHECKS_DIR)/extraction_probe/from_db.spef \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) scripts/extract_def.tcl \
	  > $(CHECKS_DIR)/extraction_probe/from_db.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="" DEF=$(LAYOUT_DIR)/harq_slice/final.def \
	  OUTPUT_SPEF=$(CHECKS_DIR)/extraction_probe/from_def.spef \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS) scripts/extract_def.tcl \
	  > $(CHECKS_DIR)/extraction_probe/from_def.log 2>&1
	@grep -h "as read:\|set:" $(CHECKS_DIR)/extraction_probe/from_db.log | sed 's/^/database /'
	@grep -h "as read:" $(CHECKS_DIR)/extraction_probe/from_def.log | sed 's/^/DEF /'
	@for spef in from_db from_def; do \
	  python3 scripts/spef_compare.py $(LAYOUT_DIR)/harq_slice/final.spef $(CHECKS_DIR)/extraction_probe/$$spef.spef || exit 1; \
	done
	python3 scripts/spef_compare.py $(LAYOUT_DIR)/harq_slice/final.spef $(FLAT_SPEF_DIR)/harq_slice/parasitics/SS.spef

# HAND-OFF TIMING
# A plain timing session with nothing but the hand-off views of one level, in
# each mode and corner. The check fails where a constraint file reads another
# file, or where a level's worst setup or hold slack lies more than the
# tolerance from the sign-off's figure for the same mode and corner.
HANDOFF_TIMER ?= sta
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_CORNERS := ss tt ff
SIGNOFF_DIR ?= $(RELEASE_SIGNOFF)

# $(1) views folder, $(2) level, $(3) mode, $(4) corner, $(5) output folder
handoff_session = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(1) LEVEL=$(2) MODE=$(3) CORNER=$(4) \
  $(HANDOFF_TIMER) -no_init -exit scripts/handoff_timing.tcl > $(5)/$(2).$(3).$(4).log 2>&1

.PHONY: check_handoff_timing check_handoff_timing_case
check_handoff_timing: handoff_views scripts/handoff_timing.tcl scripts/handoff_compare.py
	@rm -rf $(CHECKS_DIR)/handoff_timing
	@mkdir -p $(CHECKS_DIR)/handoff_timing
	@for level in $(CHECK_LEVELS); do \
	  for mode in $(CHECK_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      ( $(call handoff_session,$(VIEWS_DIR),$$level,$$mode,$$corner,$(CHECKS_DIR)/handoff_timing) \
	        || tail -3 $(CHECKS_DIR)/handoff_timing/$$level.$$mode.$$corner.log ) & \
	    done; \
	  done; \
	  wait; \
	done
	python3 scripts/handoff_compare.py $(HANDOFF_TOLERANCE_PS) $(SIGNOFF_DIR) $(VIEWS_DIR) \
	  $(CHECKS_DIR)/handoff_timing/*.log

# The check must fail on constraints whose port budgets count from the ideal
# clock edge instead of the reference pins.
check_handoff_timing_case: handoff_views scripts/handoff_timing.tcl scripts/handoff_compare.py
	@rm -rf $(CHECKS_DIR)/handoff_timing_case
	@mkdir -p $(CHECKS_DIR)/handoff_timing_case/views
	cp -r $(VIEWS_DIR)/harq_slice $(CHECKS_DIR)/handoff_timing_case/views/
	sed -E -i 's/ -reference_pin \[get_pins (\{[^}]*\}|[^] ]*)\]//' \
	  $(CHECKS_DIR)/handoff_timing_case/views/harq_slice/harq_slice.func.sdc
	$(call handoff_session,$(CHECKS_DIR)/handoff_timing_case/views,harq_slice,func,ss,$(CHECKS_DIR)/handoff_timing_case)
	! python3 scripts/handoff_compare.py $(HANDOFF_TOLERANCE_PS) $(SIGNOFF_DIR) \
	  $(CHECKS_DIR)/handoff_timing_case/views $(CHECKS_DIR)/handoff_timing_case/harq_slice.func.ss.log
