# TOOLS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
TOOL_THREADS := 3

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

$(SYNTH_DIR)/tool.version: FORCE
	@mkdir -p $(@D)
	@$(SYNTH_TOOL) --version > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# EQUIVALENCE
# The last netlist of the CI flow (the placed slice, scan stitched) against the RTL. The checker
# refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. Scan shifts nothing with scan_en at 0, and the scan outputs,
# which the RTL ties low, leave both designs.
EQUIV_DIR ?= build/equiv
EQUIV_LIBRARIES := $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

$(EQUIV_DIR)/harq_slice/inputs: $(LAYOUT_DIR)/harq_slice/7_place.odb $(SLICE_RTL) designs/harq_slice.json \
    tools/eqcheck/harq_slice.yaml tools/eqcheck/netlist.tcl tools/eqcheck/drop_ports.py
	$(content_stamp)

$(EQUIV_DIR)/harq_slice/equivalent: $(EQUIV_DIR)/harq_slice/inputs
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in/lib
	for library in $(EQUIV_LIBRARIES); do \
	  name=$$(basename $$library .gz); \
	  case $$library in *.gz) gzip -dc $$library > $(@D)/in/lib/$$name ;; *) cp $$library $(@D)/in/lib/$$name ;; esac; \
	done
	$(SYNTH_TOOL) ref --top harq_slice $(addprefix --lib $(@D)/in/lib/,$(patsubst %.gz,%,$(notdir $(EQUIV_LIBRARIES)))) \
	  --remove-port scan_out --threads $(TOOL_THREADS) \
	  --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(SLICE_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	EQUIV_ODB=$(LAYOUT_DIR)/harq_slice/7_place.odb EQUIV_NETLIST=$(@D)/in/placed.v \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(TOOL_THREADS) tools/eqcheck/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }
	python3 tools/eqcheck/drop_ports.py harq_slice scan_out $(@D)/in/placed.v $(@D)/in/net.v
	cp -r $(SYNTH_DIR)/harq_slice/stages $(@D)/in/stages
	cp tools/eqcheck/harq_slice.yaml $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1 \
	  || { tail -30 check.log; exit 1; }
	grep "Verdict" $(@D)/check.log
	touch $@

# EQUIVALENT MUTANTS
# A mutant that survives the sign-off's draw, and that no bench can catch because it changes
# nothing that a reset design can reach, is proved equal to the original module from reset. The
# patch names the module's source. The original is the reference, and the mutated copy is
# synthesized as the candidate. Only the checker's verdict of equal passes.
MUTANT_DIR ?= build/mutants
MUTANT_LIBRARIES := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_220123.lib,\
  $(EQUIV_LIBRARIES))

# $(call mutant_check,PATCH,OUT_DIR): the checker's exit code is left in OUT_DIR/exit.
define mutant_check
	rm -rf $(2) && mkdir -p $(2)/in/lib $(2)/src
	source=$$(sed -n 's|^--- a/||p' $(1) | head -1); \
	module=$$(basename $$source .v); \
	for library in $(MUTANT_LIBRARIES); do \
	  name=$$(basename $$library .gz); \
	  case $$library in *.gz) gzip -dc $$library > $(2)/in/lib/$$name ;; *) cp $$library $(2)/in/lib/$$name ;; esac; \
	done; \
	mkdir -p $(2)/src/$$(dirname $$source) && cp $$source $(2)/src/$$source && \
	patch -d $(2)/src -p1 --quiet --no-backup-if-mismatch < $(1) && \
	$(SYNTH_TOOL) ref --top $$module $(addprefix --lib $(2)/in/lib/,$(patsubst %.gz,%,$(notdir $(MUTANT_LIBRARIES)))) \
	  -o $(2)/in/ref.v $$source > $(2)/ref.log 2>&1 && \
	$(SYNTH_TOOL) --top $$module $(addprefix --lib $(2)/in/lib/,$(patsubst %.gz,%,$(notdir $(MUTANT_LIBRARIES)))) \
	  --threads $(TOOL_THREADS) --same-polarity -o $(2)/in/net.v $(2)/src/$$source > $(2)/synth.log 2>&1 && \
	sed "s/@MODULE@/$$module/" tools/eqcheck/mutant.yaml > $(2)/job.yaml || exit 1; \
	cd $$(realpath $(2)) && { $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; echo $$? > exit; }; \
	grep "Verdict" check.log || tail -20 check.log
endef

$(MUTANT_DIR)/%/equivalent: tests/mutants/%.patch $(SLICE_RTL) tools/eqcheck/mutant.yaml tools/tools.mk
	$(call mutant_check,$<,$(@D))
	test "$$(cat $(@D)/exit)" = 0
	touch $@

# The bad case changes what the module does, so the proof must end in the verdict of unequal.
$(MUTANT_DIR)/case_%/unequal: tests/cases/%.patch $(SLICE_RTL) tools/eqcheck/mutant.yaml tools/tools.mk
	$(call mutant_check,$<,$(@D))
	test "$$(cat $(@D)/exit)" = 1
	touch $@

.PHONY: mutant_proofs
mutant_proofs: $(patsubst tests/mutants/%.patch,$(MUTANT_DIR)/%/equivalent,$(wildcard tests/mutants/*.patch)) \
  $(MUTANT_DIR)/case_rebuild_wait_write_mutant/unequal

.PHONY: FORCE
FORCE:

include tools/sim.mk
