# SIMULATION CHECKS
# The routed netlists of the release run from all-X without delays, with the release's
# benches. The kit has Verilog models of its RVT cells only, so scripts/cell_models.py
# writes the LVT and SLVT cells as renamed copies.
SIM_CHECK_DIR := build/sim_checks
SIM_THREADS ?= 2
SIM_RUN = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1
SIM_CELL_LIBRARY = $(PLATFORM_DIR)/verilog/stdcell
SIM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
SIM_TOP_MODELS := $(SIM_MODELS) pll/core_pll.v

SIM_SLICE_NETLISTS = $(RELEASE_LAYOUT)/harq_slice/final.v
SIM_TOP_NETLISTS = $(RELEASE_LAYOUT)/harq_top/final.v $(RELEASE_LAYOUT)/harq_slice/final.v

# $(call sim_cells,FOLDER,NETLISTS)
sim_cells = mkdir -p $(1) && python3 scripts/cell_models.py --models $(SIM_CELL_LIBRARY) --out $(1)/cells.v $(2) \
  > $(1)/cells.log

# $(call sim_bench,LOG,BENCH,TOP,FILES,PLUSARGS)
# A run passes with exit status 0 and BENCH PASS as its last verdict line.
sim_bench = start=$$SECONDS; \
  $(SIM_RUN) -G TOP=$(3) $(RELEASE_TB)/$(2).sv $(4) --top $(2) $(5) > $(1) 2>&1; \
  run_status=$$?; \
  grep -E '^(PASS|FAIL|BENCH|capture|shift|ports open|register|poppy: error)|samples' $(1); \
  echo "$(2) on $(4): exit $$run_status, $$((SECONDS - start)) s"; \
  [ $$run_status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH PASS" ]

# $(call scan_trace,FOLDER,TOP,NETLISTS)
scan_trace = python3 scripts/scan_chains.py --top $(2) --plusargs $(1)/chains.args --report $(1)/chains.json $(3) \
  > $(1)/trace.log 2>&1; \
  trace_status=$$?; \
  cat $(1)/trace.log; \
  [ $$trace_status -eq 0 ]

# SCAN SHIFT
# The chains are traced in the netlist first, which gives each chain's flop count and polarity
# to the testbench. The slice runs alone, then the top with the routed slice in every slice.
.PHONY: check_scan_shift check_scan_shift_case

check_scan_shift: $(SIM_TOP_NETLISTS) $(RELEASE_TB)/scan_shift_tb.sv \
    scripts/scan_chains.py scripts/cell_models.py
	@status=0; \
	folder=$(SIM_CHECK_DIR)/scan_shift/harq_slice; \
	$(call sim_cells,$$folder,$(SIM_SLICE_NETLISTS)) || status=1; \
	{ $(call scan_trace,$$folder,harq_slice,$(SIM_SLICE_NETLISTS)); } || status=1; \
	{ $(call sim_bench,$$folder/sim.log,scan_shift_tb,0,$$folder/cells.v $(SIM_SLICE_NETLISTS) $(SIM_MODELS),\
	  $$(cat $$folder/chains.args)); } || status=1; \
	folder=$(SIM_CHECK_DIR)/scan_shift/harq_top; \
	$(call sim_cells,$$folder,$(SIM_TOP_NETLISTS)) || status=1; \
	{ $(call scan_trace,$$folder,harq_top,$(SIM_TOP_NETLISTS)); } || status=1; \
	{ $(call sim_bench,$$folder/sim.log,scan_shift_tb,1,$$folder/cells.v $(SIM_TOP_NETLISTS) $(SIM_TOP_MODELS),\
	  $$(cat $$folder/chains.args)); } || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS scan shift"; else echo "FAIL scan shift"; fi; \
	exit $$status

# Copies of a netlist with two chains crossed, with a chain cut, and with rst_n tied low inside,
# so that capture loads reset values. The testbench takes the chains of the unchanged netlist,
# and must reject every copy. The slice has all three, the top the crossed chains.
SCAN_CASE_DIR := $(SIM_CHECK_DIR)/scan_shift_case
harq_slice_SIM_NETLISTS = $(SIM_SLICE_NETLISTS)
harq_slice_SIM_MODELS = $(SIM_MODELS)
harq_slice_SIM_TOP := 0
harq_top_SIM_NETLISTS = $(SIM_TOP_NETLISTS)
harq_top_SIM_MODELS = $(SIM_TOP_MODELS)
harq_top_SIM_TOP := 1

# $(call scan_reference,LEVEL)
scan_reference = folder=$(SCAN_CASE_DIR)/$(1); \
  $(call sim_cells,$$folder,$($(1)_SIM_NETLISTS)) || exit 1; \
  { $(call scan_trace,$$folder,$(1),$($(1)_SIM_NETLISTS)); } > /dev/null || exit 1

# $(call scan_case,LEVEL,FAULT)
scan_case = echo "=== $(1) $(2)"; \
  folder=$(SCAN_CASE_DIR)/$(1); \
  netlist=$$folder/$(1)_$(2).v; \
  mkdir -p $$folder/$(2); \
  python3 scripts/scan_fault.py $(2) --report $$folder/chains.json --module $(1) $(RELEASE_LAYOUT)/$(1)/final.v $$netlist \
    || exit 1; \
  python3 scripts/scan_chains.py --top $(1) --plusargs $$folder/$(2)/chains.args --report $$folder/$(2)/chains.json \
    $(patsubst $(RELEASE_LAYOUT)/$(1)/final.v,$$netlist,$($(1)_SIM_NETLISTS)) | grep -E '^(PASS|FAIL)'; \
  if { $(call sim_bench,$$folder/$(2)/sim.log,scan_shift_tb,$($(1)_SIM_TOP),$$folder/cells.v \
      $(patsubst $(RELEASE_LAYOUT)/$(1)/final.v,$$netlist,$($(1)_SIM_NETLISTS)) $($(1)_SIM_MODELS),\
      $$(cat $$folder/chains.args)); }; then \
    echo "FAIL the scan shift check accepted the $(2) case of $(1)"; status=1; \
  else \
    echo "PASS the scan shift check rejected the $(2) case of $(1)"; \
  fi

check_scan_shift_case: $(SIM_TOP_NETLISTS) $(RELEASE_TB)/scan_shift_tb.sv \
    scripts/scan_chains.py scripts/scan_fault.py scripts/cell_models.py
	@status=0; \
	$(call scan_reference,harq_slice); \
	$(call scan_case,harq_slice,swap); \
	$(call scan_case,harq_slice,cut); \
	$(call scan_case,harq_slice,reset); \
	$(call scan_reference,harq_top); \
	$(call scan_case,harq_top,swap); \
	exit $$status

# FOUR-STATE
# From power-up with every input driven and the resets asserted, every control output must be
# 0 or 1 once the reset is released: idle cycles, a few register accesses and a short shift.
.PHONY: check_four_state check_four_state_case

check_four_state: $(SIM_TOP_NETLISTS) $(RELEASE_TB)/four_state_tb.sv \
    scripts/cell_models.py
	@status=0; \
	folder=$(SIM_CHECK_DIR)/four_state/harq_slice; \
	$(call sim_cells,$$folder,$(SIM_SLICE_NETLISTS)) || status=1; \
	{ $(call sim_bench,$$folder/sim.log,four_state_tb,0,$$folder/cells.v $(SIM_SLICE_NETLISTS) $(SIM_MODELS),); } \
	  || status=1; \
	folder=$(SIM_CHECK_DIR)/four_state/harq_top; \
	$(call sim_cells,$$folder,$(SIM_TOP_NETLISTS)) || status=1; \
	{ $(call sim_bench,$$folder/sim.log,four_state_tb,1,$$folder/cells.v $(SIM_TOP_NETLISTS) $(SIM_TOP_MODELS),); } \
	  || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS four-state"; else echo "FAIL four-state"; fi; \
	exit $$status

# A copy of the slice netlist whose egress_valid register has lost its reset must be rejected.
check_four_state_case: $(SIM_SLICE_NETLISTS) $(RELEASE_TB)/four_state_tb.sv scripts/reset_fault.py \
    scripts/cell_models.py
	@folder=$(SIM_CHECK_DIR)/four_state_case; \
	netlist=$$folder/harq_slice_unreset.v; \
	$(call sim_cells,$$folder,$(SIM_SLICE_NETLISTS)) || exit 1; \
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/reset_fault.py --module harq_slice --port egress_valid \
	  $(SIM_SLICE_NETLISTS) $$netlist || exit 1; \
	if { $(call sim_bench,$$folder/sim.log,four_state_tb,0,$$folder/cells.v $$netlist $(SIM_MODELS),); }; then \
	  echo "FAIL the four-state check accepted a register without reset"; exit 1; \
	else \
	  echo "PASS the four-state check rejected a register without reset"; \
	fi
