# CHIP CLOCK
# A stand-in for the chip's side of the data ports, on the top's hand-off views
# alone: core_clk through a chain of buffers to the chip's registers, sized to
# the reference at TT and timed flat at SS, TT and FF, one corner a session.
CHIP_CLOCK_DIR ?= $(CHECKS_DIR)/chip_clock
CHIP_CLOCK_VIEWS ?= $(VIEWS_DIR)
CHIP_CLOCK_LIMITS ?= signoff/harq_top_eco1.limits.toml
CHIP_CLOCK_WINDOW_PS ?= 15
CHIP_CLOCK_REGISTER ?= DFFHQNx1_ASAP7_75t_R
CHIP_CLOCK_CASE_BUFFERS ?= 2

# Of the kit's buffers, this one's delay scales from TT to SS and FF as the block's tree does (1.30, 0.83).
CHIP_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_SL

# Budgets in ps from the limits, as a Tcl dictionary: input min and max, output min and max.
chip_clock_budgets = python3 -c 'import sys, tomllib; \
  ports = tomllib.load(open(sys.argv[1], "rb"))["timing"]["port"]; \
  print(" ".join(name + " {" + " ".join(str(round(1000 * value)) for value in entry["input_ns"] + entry["output_ns"]) + "}" \
    for name in sys.argv[2:] for entry in ports if name + "_*" in entry["name"] and "input_ns" in entry))' \
  $(CHIP_CLOCK_LIMITS) event ingress egress free

# Hold and setup uncertainty of clk_core in ps, from the first entry of the limits that names it.
chip_clock_uncertainty = python3 -c 'import fnmatch, sys, tomllib; \
  clocks = tomllib.load(open(sys.argv[1], "rb"))["timing"]["clock"]; \
  entry = next(entry for entry in clocks if "uncertainty_ns" in entry \
    and any(fnmatch.fnmatch("clk_core", name) for name in entry["name"])); \
  print(*(round(1000 * value) for value in entry["uncertainty_ns"]))' $(CHIP_CLOCK_LIMITS)

# $(1) output folder, $(2) corner, $(3) chain length or "size", $(4) threads
chip_clock_session = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(CHIP_CLOCK_VIEWS) OUTPUT_DIR=$(1) CORNER=$(2) \
  CHAIN=$(3) CHAIN_BUFFER=$(CHIP_CLOCK_BUFFER) CHAIN_REGISTER=$(CHIP_CLOCK_REGISTER) \
  WINDOW_PS=$(CHIP_CLOCK_WINDOW_PS) BUDGETS="$$budgets" UNCERTAINTY="$$uncertainty" \
  $(LAYOUT_TOOL) -exit -no_init -threads $(4) scripts/chip_clock.tcl

# $(1) output folder, $(2) buffers added to the sized chain. The three corners
# run side by side on a thread each.
chip_clock_check = ( \
  budgets="$$($(chip_clock_budgets))" || exit 1; \
  uncertainty="$$($(chip_clock_uncertainty))" || exit 1; \
  $(call chip_clock_session,$(1),tt,size,$(CHECK_THREADS)) > $(1)/size.log 2>&1 \
    || { grep "^FAIL" $(1)/size.log || tail -3 $(1)/size.log; exit 1; }; \
  grep "^sized" $(1)/size.log; \
  chain=$$(cat $(1)/chain) || exit 1; \
  chain=$$((chain + $(2))); \
  sessions=""; \
  for corner in ss tt ff; do \
    $(call chip_clock_session,$(1),$$corner,$$chain,1) > $(1)/$$corner.log 2>&1 & \
    sessions="$$sessions $$!"; \
  done; \
  status=0; \
  for session in $$sessions; do \
    wait $$session || status=1; \
  done; \
  for corner in ss tt ff; do \
    grep -q "^PASS chip clock $$corner" $(1)/$$corner.table 2>/dev/null || status=1; \
    cat $(1)/$$corner.table 2>/dev/null || { echo "FAIL chip clock $$corner: no result"; grep "^FAIL" $(1)/$$corner.log || tail -3 $(1)/$$corner.log; }; \
  done; \
  exit $$status )

.PHONY: check_chip_clock check_chip_clock_case
check_chip_clock: handoff_views scripts/chip_clock.tcl
	@rm -rf $(CHIP_CLOCK_DIR)
	@mkdir -p $(CHIP_CLOCK_DIR)
	@$(call chip_clock_check,$(CHIP_CLOCK_DIR),0)

# The check must reject a chain longer than sized, whose arrival lies outside
# the window.
check_chip_clock_case: handoff_views scripts/chip_clock.tcl
	@rm -rf $(CHIP_CLOCK_DIR)_case
	@mkdir -p $(CHIP_CLOCK_DIR)_case
	@! $(call chip_clock_check,$(CHIP_CLOCK_DIR)_case,$(CHIP_CLOCK_CASE_BUFFERS))
	grep "^FAIL chip clock tt: chain outside the window" $(CHIP_CLOCK_DIR)_case/tt.table

# FORWARDED CLOCK PIN
# No other pin or wire on the two tracks either side of core_clk along its
# stretch of wire on the pin's layer.
PIN_TRACKS_PIN ?= core_clk
PIN_TRACKS_CLEAR ?= 2

# $(1) pin, $(2) log
pin_tracks_session = ODB=$(RELEASE_LAYOUT)/harq_top/final.odb PIN=$(1) CLEAR_TRACKS=$(PIN_TRACKS_CLEAR) \
  $(LAYOUT_TOOL) -exit -no_init scripts/pin_tracks.tcl > $(2) 2>&1

.PHONY: check_pin_tracks check_pin_tracks_case
check_pin_tracks: $(RELEASE_LAYOUT)/harq_top/final.odb scripts/pin_tracks.tcl
	@mkdir -p $(CHECKS_DIR)
	@$(call pin_tracks_session,$(PIN_TRACKS_PIN),$(CHECKS_DIR)/pin_tracks.log); \
	  status=$$?; grep -E "^(PASS|FAIL)|tracks of" $(CHECKS_DIR)/pin_tracks.log || tail -3 $(CHECKS_DIR)/pin_tracks.log; \
	  exit $$status

# axi_clk has axi_rst_n two tracks away, so the check must reject it.
check_pin_tracks_case: $(RELEASE_LAYOUT)/harq_top/final.odb scripts/pin_tracks.tcl
	@mkdir -p $(CHECKS_DIR)
	! $(call pin_tracks_session,axi_clk,$(CHECKS_DIR)/pin_tracks_case.log)
	grep "^FAIL axi_clk has neighbours" $(CHECKS_DIR)/pin_tracks_case.log
