SHELL := /bin/bash
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# FOLDERS
SYNTH_DIR := build/synth
LAYOUT_DIR := build/layout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF ?= signoff

# The release: the routed slice under the top of the ECO eco1, gathered by eco/eco1.mk.
RELEASE_DIR := build/release
RELEASE_LAYOUT := $(RELEASE_DIR)/layout
RELEASE_CONSTRAINTS := $(RELEASE_DIR)/constraints
RELEASE_SIGNOFF := $(RELEASE_DIR)/signoff
RELEASE_TB := $(RELEASE_DIR)/tb

# SOURCES
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call design_files,designs/harq_slice.json)
TOP_RTL := $(call design_files,design.json)

include tools/tools.mk
include flow/flow.mk
include eco/eco1.mk
include scripts/checks_timing.mk scripts/checks_pll.mk
include scripts/checks_chip.mk
-include model/model.mk

# SYNTHESIS
# A stage reruns when the content of an input changes. Its stamp holds the hashes of the
# inputs and is rewritten only when they differ.
.PHONY: synth
synth: $(SYNTH_DIR)/harq_slice/harq_slice.v $(SYNTH_DIR)/harq_top/harq_top.v

$(SYNTH_DIR)/harq_slice/inputs: $(SLICE_RTL) designs/harq_slice.json constraints/harq_slice.func.sdc \
    tools/synth.tcl $(SYNTH_DIR)/tool.version
	$(content_stamp)

$(SYNTH_DIR)/harq_slice/harq_slice.v: $(SYNTH_DIR)/harq_slice/inputs
	$(call synthesize,harq_slice,$(@D),constraints/harq_slice.func.sdc,$(SLICE_RTL))

$(SYNTH_DIR)/harq_top/inputs: $(TOP_RTL) design.json constraints/harq_top.func.sdc \
    pll/core_pll_ss.lib pll/core_pll.lef tools/synth.tcl $(SYNTH_DIR)/tool.version
	$(content_stamp)

$(SYNTH_DIR)/harq_top/harq_top.v: $(SYNTH_DIR)/harq_top/inputs
	$(call synthesize,harq_top,$(@D),constraints/harq_top.func.sdc,$(TOP_RTL))

# LAYOUT
.PHONY: layout
layout: harq_slice_place harq_top_place

# EQUIVALENCE
.PHONY: equiv
equiv: $(EQUIV_DIR)/harq_slice/equivalent

# HAND-OFF VIEWS
# The GDS, abstract, timing views, netlist, parasitics and constraints of both
# levels, gathered in build/views.
.PHONY: views
views: harq_slice_views harq_top_views handoff_views

# CONTINUOUS INTEGRATION
# The bench of the top that is handed off (the ECO eco1's, on its patched RTL) and the slice's bench,
# each with mutants and coverage, the bench of the top before the ECO, the slice through placement, equivalence
# of the placed slice against the RTL, the proofs of the mutants that no bench can catch, the early sign-off of the slice on its placement and of both
# tops on their synthesized netlists, and the floorplan targets. The top's bench and mutants take
# longest, so they run beside the other steps, which follow one another. Each step runs on its own,
# so one failure does not hide another.
CI_STEPS := ci_bench_slice ci_bench_top ci_place ci_equiv ci_mutant_proofs ci_early_slice ci_early_top ci_early_eco1 \
  ci_floorplan ci_bad_cases
CI_BESIDE := ci_bench_eco1
CI_LOGS := build/ci_logs
.PHONY: ci $(CI_STEPS) $(CI_BESIDE)
ci:
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	start=$$SECONDS; \
	$(MAKE) --no-print-directory $(CI_BESIDE) CI_JOBS=$(CI_BESIDE_JOBS) > $(CI_LOGS)/$(CI_BESIDE).log 2>&1 & \
	beside=$$!; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; step_start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$((SECONDS - step_start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED in $$((SECONDS - step_start)) s"; \
	  fi; \
	done; \
	echo "=== $(CI_BESIDE)"; \
	if wait $$beside; then \
	  passed=$$((passed + 1)); cat $(CI_LOGS)/$(CI_BESIDE).log; \
	  echo "=== $(CI_BESIDE) passed, $$((SECONDS - start)) s after the start"; \
	else \
	  failed=$$((failed + 1)); cat $(CI_LOGS)/$(CI_BESIDE).log; \
	  echo "=== $(CI_BESIDE) FAILED, $$((SECONDS - start)) s after the start"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Jobs of the sign-off command: the top's share beside the rest, within the machine's cores.
CI_JOBS ?= 6
CI_BESIDE_JOBS ?= 8
CI_BENCH_CHECKS := lock,design,bench,mutants,coverage

ci_bench_slice:
	$(SIGNOFF) run signoff/harq_slice.toml --only $(CI_BENCH_CHECKS) -j $(CI_JOBS)

# The top before the ECO, which the ECO starts from. Its RTL is the ECO's but for the patch.
ci_bench_top:
	$(SIGNOFF) run signoff/harq_top.toml --only lock,design,bench -j $(CI_JOBS)

# The top that is handed off: the ECO's patched RTL and bench, applied to a copy.
ci_bench_eco1: eco1_source
	$(SIGNOFF) run signoff/harq_top_eco1.toml --only $(CI_BENCH_CHECKS) -j $(CI_JOBS)

ci_place: harq_slice_place

ci_equiv: equiv

ci_mutant_proofs: mutant_proofs

ci_early_slice: $(LAYOUT_DIR)/harq_slice/7_place.def
	$(SIGNOFF) run signoff/harq_slice.toml --early $(LAYOUT_DIR)/harq_slice/7_place.def

ci_early_top: $(SYNTH_DIR)/harq_top/harq_top.v
	$(SIGNOFF) run signoff/harq_top.toml --early $(SYNTH_DIR)/harq_top/harq_top.v

ci_early_eco1: $(ECO1_DIR)/synth/harq_top.v
	$(SIGNOFF) run signoff/harq_top_eco1.toml --early $(ECO1_DIR)/synth/harq_top.v

ci_floorplan: harq_slice_check_floorplan

# The project's own checks must reject the bad inputs kept in tests/cases.
ci_bad_cases: check_slvt_case
	! DESIGN=harq_slice DEF=tests/cases/harq_slice_bad_floorplan.def \
	  SETTINGS=tests/cases/harq_slice_bad_settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="" \
	  openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

# OWN CHECKS
# The SLVT share counts the top once and the slice eight times, from the release's routed netlists.
.PHONY: check_slvt check_slvt_case
check_slvt: $(RELEASE_LAYOUT)/harq_top/final.v $(RELEASE_LAYOUT)/harq_slice/final.v
	python3 scripts/slvt_share.py $(RELEASE_LAYOUT)/harq_top/final.v $(RELEASE_LAYOUT)/harq_slice/final.v

# The check must reject a netlist with too many SLVT cells.
check_slvt_case:
	! python3 scripts/slvt_share.py tests/cases/slvt_heavy.v tests/cases/slvt_heavy.v

# A report, not a check: the cells of each level by kind, from synthesis to the
# routed netlist, behind the placed count.
.PHONY: cell_breakdown
cell_breakdown: harq_slice_final harq_top_final
	python3 scripts/cell_breakdown.py \
	  $(foreach level,harq_slice harq_top,$(level)=$(SYNTH_DIR)/$(level)/$(level).v,$(LAYOUT_DIR)/$(level)/final.v)

# PICTURES
# Small copies of the release's layout pictures for the README and the run records.
.PHONY: pictures
pictures: $(RELEASE_LAYOUT)/harq_top/final.png $(RELEASE_LAYOUT)/harq_top/branch.png $(LAYOUT_DIR)/harq_slice/final.png
	convert $(RELEASE_LAYOUT)/harq_top/final.png -resize 900x -strip runs/harq_top_layout.png
	convert $(LAYOUT_DIR)/harq_slice/final.png -resize 600x -strip runs/harq_slice_layout.png
	convert $(RELEASE_LAYOUT)/harq_top/branch.png -strip runs/harq_top_eco1_branch.png

# OWN CHECKS ON THE ROUTED LEVELS
# What the sign-off command does not measure. Each check also has a case that
# it must reject, built from a bad input at run time.
OWN_CHECKS := check_slvt check_flat_timing clock_report check_pll check_scan_shift check_four_state \
  check_handoff_timing check_chip_clock check_pin_tracks
OWN_CHECK_CASES := check_slvt_case check_flat_timing_case clock_report_case check_pll_case check_scan_shift_case \
  check_four_state_case check_handoff_timing_case check_chip_clock_case check_pin_tracks_case

.PHONY: own_checks own_check_cases
own_checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "=== $$check FAILED"; }; \
	done; \
	exit $$status

own_check_cases:
	@status=0; \
	for check in $(OWN_CHECK_CASES); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "=== $$check FAILED"; }; \
	done; \
	exit $$status

# SIGN-OFF
# Every level from its sources to GDS, the top before the ECO and the ECO eco1 on it included, the
# slice first because the tops read its views, then the command on each level and the
# project's own checks on the release, whose flat timing then reads the sign-off's extraction.
# The levels are signed off one after the other: each top's run takes up to 30 GB, and two side
# by side ran out of the machine's 47 GB.
# SIGNOFF_FLAGS passes --record, which writes runs/signoff.csv, or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 14
SIGNOFF_LOGS := build/signoff_logs
.PHONY: signoff
signoff: harq_slice_final harq_slice_gds harq_top_final harq_top_gds eco1_synth eco1_final eco1_gds views pll_views
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	for level in harq_slice harq_top harq_top_eco1; do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	  cat $(SIGNOFF_LOGS)/$$level.log; \
	done; \
	$(MAKE) --no-print-directory own_checks FLAT_SPEF_DIR=$(RELEASE_SIGNOFF) || status=1; \
	exit $$status
