# PLL CHECKS
CHECKS_PLL_DIR ?= build/checks_pll
PLL_CHECK_THREADS ?= 2
PLL_CHECK_ODB ?= $(RELEASE_LAYOUT)/harq_top/final.odb
PLL_CHECK_SPEF ?= $(RELEASE_LAYOUT)/harq_top/final.spef
PLL_CHECK_SOURCES ?= signoff/harq_top.toml
PLL_POWER_MW ?= 4.0

# The slices' own cells draw what the slice's sign-off workload gave them.
PLL_SLICE_POWER ?= build/signoff/harq_slice/power/instances.tsv

# $(call pll_check,ODB,SPEF,SOURCES,PLL_MW,OUTPUT_DIR)
pll_check = DESIGN=harq_top STAGE_INPUT=$(1) SPEF=$(2) POWER_SOURCES=$(3) PLL_POWER_MW=$(4) \
  CHECK_DIR=$(5) SLICE_POWER=$(PLL_SLICE_POWER) CORNERS="ss ff tt" CLOCK_TREE_BUILT=1 \
  SDC=$(RELEASE_CONSTRAINTS)/harq_top.func.sdc BLOCK_LIBS="$(harq_top_VIEW_LIBS)" FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  LAYOUT_THREADS=$(PLL_CHECK_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  $(LAYOUT_TOOL) -exit -no_init -threads $(PLL_CHECK_THREADS) scripts/pll_checks.tcl > $(5)/check.log 2>&1

pll_results = grep -E '^(PASS|FAIL|    ) |^PLL checks' $(1)/check.log || tail -20 $(1)/check.log

.PHONY: check_pll check_pll_case
check_pll: $(PLL_CHECK_ODB) $(PLL_CHECK_SPEF)
	@mkdir -p $(CHECKS_PLL_DIR)/final
	status=0; \
	$(call pll_check,$(PLL_CHECK_ODB),$(PLL_CHECK_SPEF),$(PLL_CHECK_SOURCES),$(PLL_POWER_MW),$(CHECKS_PLL_DIR)/final) \
	  || status=1; \
	$(call pll_results,$(CHECKS_PLL_DIR)/final); \
	exit $$status

# BAD CASES
# A copy of the routed top with a cell moved into the ring, a wire over the
# PLL, buffers hung on clk_out and a mesh strap across the PLL, and the top
# fed only from bumps far east of the PLL. Each must fail its own check.

$(CHECKS_PLL_DIR)/case $(CHECKS_PLL_DIR)/case/damaged $(CHECKS_PLL_DIR)/case/far_sources:
	mkdir -p $@

$(CHECKS_PLL_DIR)/case/damaged.odb: $(PLL_CHECK_ODB) tests/cases/pll_keep_out_damage.tcl | $(CHECKS_PLL_DIR)/case
	SOURCE_ODB=$< DAMAGED_ODB=$@ $(LAYOUT_TOOL) -exit -no_init -threads $(PLL_CHECK_THREADS) \
	  tests/cases/pll_keep_out_damage.tcl \
	  > $(@D)/damage.log 2>&1 || { tail -20 $(@D)/damage.log; exit 1; }

$(CHECKS_PLL_DIR)/case/far_sources.toml: $(PLL_CHECK_SOURCES) | $(CHECKS_PLL_DIR)/case
	python3 -c 'import re, sys; print(re.sub(r"\[\"M9\", ([0-9.]+), [0-9.]+\],? ?", \
	  lambda point: "" if float(point.group(1)) < 300 else point.group(0), open(sys.argv[1]).read()), end="")' \
	  $< > $@

check_pll_case: $(CHECKS_PLL_DIR)/case/damaged.odb $(CHECKS_PLL_DIR)/case/far_sources.toml $(PLL_CHECK_SPEF) \
    | $(CHECKS_PLL_DIR)/case/damaged $(CHECKS_PLL_DIR)/case/far_sources
	! $(call pll_check,$<,$(PLL_CHECK_SPEF),$(PLL_CHECK_SOURCES),$(PLL_POWER_MW),$(CHECKS_PLL_DIR)/case/damaged)
	$(call pll_results,$(CHECKS_PLL_DIR)/case/damaged)
	grep -q '^FAIL keep_out' $(CHECKS_PLL_DIR)/case/damaged/check.log
	grep -q '^FAIL clk_out ss' $(CHECKS_PLL_DIR)/case/damaged/check.log
	grep -q '^FAIL clk_out ff' $(CHECKS_PLL_DIR)/case/damaged/check.log
	grep -q '^FAIL straps' $(CHECKS_PLL_DIR)/case/damaged/check.log
	! $(call pll_check,$(PLL_CHECK_ODB),$(PLL_CHECK_SPEF),$(CHECKS_PLL_DIR)/case/far_sources.toml,$(PLL_POWER_MW),$(CHECKS_PLL_DIR)/case/far_sources)
	$(call pll_results,$(CHECKS_PLL_DIR)/case/far_sources)
	grep -q '^FAIL drop VDD' $(CHECKS_PLL_DIR)/case/far_sources/check.log
