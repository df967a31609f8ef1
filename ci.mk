# CHECKS
CI_DIR := $(BUILD)/ci
SIGNOFF_JOBS ?= 8
PIPE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
TOP_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
GATE_MODES := $(filter-out common,$(basename $(notdir $(wildcard sdc/$(PIPE)/*.sdc))))
SCAN_OUTPUTS := scan_out

.PHONY: ci pipe-function top-function gate-checks $(addprefix gate-,$(GATE_MODES)) gate-bad equiv-placed \
	pipe-early top-early floorplan-rules floorplan-check floorplan-bad

# CI lays out at four threads beside the two sign-off runs. The top's mutant runs wait some ten
# minutes for the proof model of its mutants, and by then the partition's run and the layout are
# done, so the top takes every core for them and the partition keeps few.
# The thread count is part of every stage's content stamp, so CI builds in a folder of its own.
# Otherwise a main build's stage made at eight threads would be replaced by one made at four.
CI_BUILD := $(BUILD)/ci/layout

ci: export PIPE_SIGNOFF_JOBS = 4
ci: export TOP_SIGNOFF_JOBS = 15
ci:
	@MAKE="$(MAKE) BUILD=$(CI_BUILD) CI_DIR=$(CI_DIR) THREADS=4" GATE_MODES="$(GATE_MODES)" scripts/ci.sh $(CI_DIR)

# FUNCTION
# Sign-off's exit code decides. Failures listed in signoff/pending leave it at 0, and any other
# failure makes it 1.
pipe-function:
	signoff run signoff/$(PIPE).toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/pipe_function -j $(PIPE_SIGNOFF_JOBS)

top-function:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/top_function -j $(TOP_SIGNOFF_JOBS)

# GATE CHECKS OF THE PLACED PARTITION
# $(1) constraints, $(2) report
gate_check = START_DB=$(PIPE_DIR)/place/$(PIPE).odb SDC_FILE=$(1) REPORT=$(2) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call pnr_command,flow/gate_checks.tcl,$(2:.rpt=.log)) > /dev/null

gate-checks: $(addprefix gate-,$(GATE_MODES))

$(addprefix gate-,$(GATE_MODES)): gate-%: $(PIPE_DIR)/place/$(PIPE).odb
	@mkdir -p $(CI_DIR)/gate
	@$(call gate_check,$(call PIPE_MODE_SDC,$*),$(CI_DIR)/gate/$*.rpt) || { tail -n 20 $(CI_DIR)/gate/$*.log; exit 1; }
	@echo "gate checks, $* mode: $$(tail -n 1 $(CI_DIR)/gate/$*.rpt)"

# The fixture names a port that does not exist and leaves the ports without delays. The target
# passes only when the checks fail on both counts, so that a crash is not taken for a catch.
gate-bad: $(PIPE_DIR)/place/$(PIPE).odb
	@mkdir -p $(CI_DIR)/gate
	@rm -f $(CI_DIR)/gate/bad.rpt
	@if $(call gate_check,tests/cases/gate_bad.sdc,$(CI_DIR)/gate/bad.rpt); then \
		echo "gate checks pass tests/cases/gate_bad.sdc"; exit 1; fi
	@grep -q "^constraint: " $(CI_DIR)/gate/bad.rpt && grep -q "^timing: " $(CI_DIR)/gate/bad.rpt || { \
		echo "gate checks stopped on tests/cases/gate_bad.sdc without its findings"; tail -n 20 $(CI_DIR)/gate/bad.log; exit 1; }
	@echo "gate checks reject tests/cases/gate_bad.sdc: $$(tail -n 1 $(CI_DIR)/gate/bad.rpt)"

# EQUIVALENCE OF THE PLACED NETLIST
# The placed netlist has the scan flops, the stitched chains, port buffers and repair buffers. The
# scan outputs are taken off both sides, since the reference ties them low and the chains drive them.
EQUIV_PLACED := $(CI_DIR)/equiv_placed
EQUIV_PLACED_TEMPLATE := $(dir $(EQUIV_JOB_TEMPLATE))placed_job.yaml.in
EQUIV_DROP_PORTS := $(dir $(EQUIV_JOB_TEMPLATE))drop_ports.py
EQUIV_PLACED_DIR = $(shell mkdir -p $(EQUIV_PLACED) && cd $(EQUIV_PLACED) && pwd -P)

equiv-placed: $(EQUIV_PLACED)/passed

$(eval $(call content_stamp,$(EQUIV_PLACED)/inputs.sha256,$(PIPE_DIR)/place/$(PIPE).v $(PIPE_DIR)/synth/$(PIPE).v \
	$(PIPE_RTL_ALL) $(EQUIV_PLACED_TEMPLATE) $(EQUIV_DROP_PORTS),$(EQUIV_VERSION) $(SCAN_OUTPUTS)))

# The router writes the netlist together with the database.
$(PIPE_DIR)/place/$(PIPE).v: $(PIPE_DIR)/place/$(PIPE).odb

$(EQUIV_PLACED)/passed: private EQUIV_JOB_TEMPLATE := $(EQUIV_PLACED_TEMPLATE)
$(EQUIV_PLACED)/passed: $(EQUIV_PLACED)/inputs.sha256
	rm -rf $(@D)/in $(@D)/passed && mkdir -p $(@D)/in
	$(call equiv_reference_command,$(PIPE),$(@D)/in/ref.v,$(PIPE_RTL) -y $(PIPE_RTL_DIR),$(SCAN_OUTPUTS)) \
		> $(@D)/reference.log 2>&1
	python3 $(EQUIV_DROP_PORTS) --top $(PIPE) $(addprefix --port ,$(SCAN_OUTPUTS)) $(PIPE_DIR)/place/$(PIPE).v $(@D)/in/$(PIPE).v
	cp -r $(PIPE_DIR)/synth/stages $(@D)/in/stages
	$(call equiv_job_command,$(@D),$(PIPE),in/$(PIPE).v)
	$(call equiv_command,$(EQUIV_PLACED_DIR)) > $(EQUIV_PLACED_DIR)/equiv.log 2>&1; status=$$?; \
		tail -n 1 $(EQUIV_PLACED_DIR)/equiv.log | cut -c 1-160; exit $$status
	touch $@

# EARLY SIGN-OFF
# Constraints and taps of the placed partition, and the constraints of the synthesized top.
pipe-early: $(PIPE_DIR)/placed.def
	signoff run signoff/$(PIPE).toml -D build=$(BUILD) --early $< --out $(CI_DIR)/pipe_early -j $(SIGNOFF_JOBS)

top-early: $(TOP_DIR)/synth.v
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $< --out $(CI_DIR)/top_early -j $(SIGNOFF_JOBS)

# FLOORPLAN RULES
# The bad fixture has to fail on its findings. A crash of the script also exits 1, so its closing
# count is read as well.
PIPE_PLACED_DEF ?= $(PIPE_DIR)/placed.def

# floorplan-rules checks the rules alone, as CI does, and floorplan-check also compares the SRAM
# places and the die with release 1.1's final DEF (make release-1.1).
RELEASE_1_1_PIPE_DEF ?= $(R11_PIPE_DEF)
RELEASE_1_1_TOP_DEF ?= $(R11_TOP_DEF)
RELEASE_1_1_BUMPS ?= $(R11_BUMPS)

# $(1) variable that must name a file of release 1.1
release_input = @test -n "$($(1))" && test -f "$($(1))" || { \
	echo "$(1) names no file of release 1.1 ($($(1))), so the comparison cannot run: make release-1.1"; exit 1; }

floorplan-rules: $(PIPE_PLACED_DEF)
	python3 scripts/check_floorplan.py $(PIPE) $< --stitched

floorplan-check: $(PIPE_PLACED_DEF)
	$(call release_input,RELEASE_1_1_PIPE_DEF)
	python3 scripts/check_floorplan.py $(PIPE) $< --stitched --reference $(RELEASE_1_1_PIPE_DEF)

floorplan-bad:
	@mkdir -p $(CI_DIR)
	@python3 scripts/check_floorplan.py $(PIPE) tests/cases/floorplan_bad_pipe.def --stitched \
		> $(CI_DIR)/floorplan_bad.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "tests/cases/floorplan_bad_pipe.def passes the floorplan rules"; exit 1; fi
	@grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(CI_DIR)/floorplan_bad.log || { \
		tail -n 20 $(CI_DIR)/floorplan_bad.log; exit 1; }
	@grep "^FAIL" $(CI_DIR)/floorplan_bad.log
