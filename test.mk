# PRODUCTION TEST
# The targets read the layout's netlists and DEFs but never rebuild them, since a stale input hash
# would start the whole flow. A missing file fails the target instead. TEST_PIPE_FINAL and
# TEST_TOP_FINAL can point at another stage, for example build/irl_top/place before the top is routed,
# or at the layouts of a metal change.
TEST_DIR := $(BUILD)/test
TEST_PIPE_FINAL ?= $(PIPE_FINAL)
TEST_TOP_FINAL ?= $(TOP_FINAL)
TEST_RTL_DIR ?= rtl
TEST_TB_DIR ?= tb
TEST_MODEL_DIR ?= model
TEST_SEED ?= 1
TEST_CPUS ?= 0-$(shell expr $(THREADS) - 1)

.PHONY: test-netlists chain-order scan-shift-pipe scan-shift-top scan-shift-bad reset-rtl reset-pipe reset-top \
	reset-bad scan-gate-bad mbist-netlist test-cells tap-mbist tap-mbist-idle-bad chain-gate-bad

test-netlists: chain-order scan-shift-pipe scan-shift-top scan-shift-bad reset-rtl reset-pipe reset-top reset-bad \
	scan-gate-bad mbist-netlist tap-mbist tap-mbist-idle-bad chain-gate-bad scan-input-cone scan-input-cone-bad

# The simulator takes every thread it finds, so it is held to the CPUs of THREADS.
test_sim = taskset -c $(TEST_CPUS) $(call sim_command,$(1),$(2),$(TEST_SEED))

# $(1) file that must exist
test_input = @test -f $(1) || { echo "$(1) is missing, so the check cannot run"; exit 1; }

# CELL MODELS
# The kit's RVT models, and the LVT and SLVT cells as wrappers of them, with no delays.
KIT_CELLS_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
KIT_CELLS = $(sort $(wildcard $(KIT_CELLS_DIR)/asap7sc7p5t_*_RVT_*.v)) $(KIT_CELLS_DIR)/empty.v
MEMORY_MODELS := $(TEST_TB_DIR)/models/fakeram7_64x28.sv $(TEST_TB_DIR)/models/fakeregfile_128x64.sv

test-cells: $(TEST_DIR)/cells/cells.f

$(TEST_DIR)/cells/flavors.v: scripts/cell_flavors.py
	@python3 scripts/cell_flavors.py --output $@ $(KIT_CELLS)

$(TEST_DIR)/cells/cells.f: $(TEST_DIR)/cells/flavors.v
	@test -n "$(wildcard $(KIT_CELLS_DIR)/asap7sc7p5t_*_RVT_*.v)" || { echo "no cell models in $(KIT_CELLS_DIR)"; exit 1; }
	@{ echo +nospecify; for file in $(KIT_CELLS) $<; do echo "-v $$file"; done; \
		for file in $(MEMORY_MODELS); do echo $$file; done; } > $@

# CHAIN ORDER
# One table a level from its final DEF. The top's table runs through the partitions' own chains.
PIPE_CHAINS := $(TEST_DIR)/chains/$(PIPE).chains
TOP_CHAINS := $(TEST_DIR)/chains/$(TOP).chains

chain-order:
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).def)
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).def)
	@mkdir -p $(dir $(PIPE_CHAINS))
	@python3 scripts/scan_chains.py --level $(PIPE) --def $(TEST_PIPE_FINAL)/$(PIPE).def --order $(PIPE_CHAINS) \
		--include $(PIPE_CHAINS:.chains=.svh) > $(PIPE_CHAINS:.chains=.log) || { tail -n 3 $(PIPE_CHAINS:.chains=.log); exit 1; }
	@tail -n 1 $(PIPE_CHAINS:.chains=.log)
	@python3 scripts/scan_chains.py --level $(TOP) --def $(TEST_TOP_FINAL)/$(TOP).def \
		--partition-def $(TEST_PIPE_FINAL)/$(PIPE).def --order $(TOP_CHAINS) --include $(TOP_CHAINS:.chains=.svh) \
		> $(TOP_CHAINS:.chains=.log) || { tail -n 3 $(TOP_CHAINS:.chains=.log); exit 1; }
	@tail -n 1 $(TOP_CHAINS:.chains=.log)

# SCAN SHIFT
# $(1) folder, $(2) chain lengths, $(3) netlists, $(4) defines. Lengths and polarities come from the
# DEF, so the netlist must agree with its own database.
define scan_files
	@mkdir -p $(1)
	@cp $(2) $(1)/chains.svh
	@{ echo "-f $(TEST_DIR)/cells/cells.f"; echo "+incdir+$(1)"; for define in $(4); do echo "+define+$$define"; done; \
		echo "$(3)"; echo scripts/scan_shift_tb.sv; } > $(1)/files.f
endef

# $(1) folder
scan_run = $(call test_sim,$(1)/files.f,scan_shift_tb) > $(1)/sim.log 2>&1

scan-shift-pipe: chain-order $(TEST_DIR)/cells/cells.f
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	$(call scan_files,$(TEST_DIR)/scan_pipe,$(PIPE_CHAINS:.chains=.svh),$(TEST_PIPE_FINAL)/$(PIPE).v,)
	@$(call scan_run,$(TEST_DIR)/scan_pipe) || { grep -h "wrong\|rror" $(TEST_DIR)/scan_pipe/sim.log | head -n 12; exit 1; }
	@tail -n 1 $(TEST_DIR)/scan_pipe/sim.log

scan-shift-top: chain-order $(TEST_DIR)/cells/cells.f
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).v)
	$(call scan_files,$(TEST_DIR)/scan_top,$(TOP_CHAINS:.chains=.svh),$(TEST_PIPE_FINAL)/$(PIPE).v $(TEST_TOP_FINAL)/$(TOP).v,SCAN_TOP)
	@$(call scan_run,$(TEST_DIR)/scan_top) || { grep -h "wrong\|rror" $(TEST_DIR)/scan_top/sim.log | head -n 12; exit 1; }
	@tail -n 1 $(TEST_DIR)/scan_top/sim.log

# The copy of the partition netlist drops one flop out of chain 3, as a wrong reconnection would. The
# target passes only when the shift test fails on that chain and on no other.
SCAN_FAULT_CHAIN := 3
SCAN_FAULT_POSITION := 400

scan-shift-bad: chain-order $(TEST_DIR)/cells/cells.f
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	@mkdir -p $(TEST_DIR)/scan_bad
	@python3 scripts/netlist_fault.py $(TEST_PIPE_FINAL)/$(PIPE).v $(TEST_DIR)/scan_bad/$(PIPE).v \
		--bypass $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_POSITION) --chains $(PIPE_CHAINS)
	$(call scan_files,$(TEST_DIR)/scan_bad,$(PIPE_CHAINS:.chains=.svh),$(TEST_DIR)/scan_bad/$(PIPE).v,)
	@if $(call scan_run,$(TEST_DIR)/scan_bad); then echo "the shift test passes a netlist with a broken chain"; exit 1; fi
	@grep -q "^scan shift: 7 passed, 1 failed" $(TEST_DIR)/scan_bad/sim.log \
		&& grep -q "^chain $(SCAN_FAULT_CHAIN): .* wrong" $(TEST_DIR)/scan_bad/sim.log || { \
		echo "the shift test stopped without finding chain $(SCAN_FAULT_CHAIN)"; tail -n 12 $(TEST_DIR)/scan_bad/sim.log; exit 1; }
	@echo "broken chain found: $$(grep '^chain $(SCAN_FAULT_CHAIN):' $(TEST_DIR)/scan_bad/sim.log)"

# FOUR-STATE RESET CHECK
# $(1) folder, $(2) design files, $(3) defines
define reset_files
	@mkdir -p $(1)
	@{ for define in $(3); do echo "+define+$$define"; done; echo "$(2)"; echo scripts/reset_x_tb.sv; } > $(1)/files.f
endef

# $(1) folder
reset_run = $(call test_sim,$(1)/files.f,reset_x_tb) > $(1)/sim.log 2>&1

# The RTL instantiates the revision's tie cells, so the kit's cell models are read too.
reset-rtl: $(TEST_DIR)/cells/cells.f
	$(call reset_files,$(TEST_DIR)/reset_rtl,-f $(TEST_DIR)/cells/cells.f $(TEST_RTL_DIR)/irl_pkg.sv -y $(TEST_RTL_DIR) \
		-y $(TEST_TB_DIR)/models +libext+.sv,)
	@$(call reset_run,$(TEST_DIR)/reset_rtl); status=$$?; grep -h "^reset check" $(TEST_DIR)/reset_rtl/sim.log; exit $$status

reset-pipe: $(TEST_DIR)/cells/cells.f
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	$(call reset_files,$(TEST_DIR)/reset_pipe,-f $(TEST_DIR)/cells/cells.f $(TEST_PIPE_FINAL)/$(PIPE).v,RESET_PARTITION)
	@$(call reset_run,$(TEST_DIR)/reset_pipe); status=$$?; grep -h "^reset check" $(TEST_DIR)/reset_pipe/sim.log; exit $$status

reset-top: $(TEST_DIR)/cells/cells.f
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).v)
	$(call reset_files,$(TEST_DIR)/reset_top,-f $(TEST_DIR)/cells/cells.f $(TEST_PIPE_FINAL)/$(PIPE).v $(TEST_TOP_FINAL)/$(TOP).v,)
	@$(call reset_run,$(TEST_DIR)/reset_top); status=$$?; grep -h "^reset check" $(TEST_DIR)/reset_top/sim.log; exit $$status

# The copy of the partition netlist has the verdict_valid register without its reset. The target
# passes only when the check names verdict_valid.
reset-bad: $(TEST_DIR)/cells/cells.f
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	@mkdir -p $(TEST_DIR)/reset_bad
	@python3 scripts/netlist_fault.py $(TEST_PIPE_FINAL)/$(PIPE).v $(TEST_DIR)/reset_bad/$(PIPE).v --hold verdict_valid
	$(call reset_files,$(TEST_DIR)/reset_bad,-f $(TEST_DIR)/cells/cells.f $(TEST_DIR)/reset_bad/$(PIPE).v,RESET_PARTITION)
	@if $(call reset_run,$(TEST_DIR)/reset_bad); then echo "the reset check passes a register out of reset"; exit 1; fi
	@grep -q "^reset check: verdict_valid last unknown" $(TEST_DIR)/reset_bad/sim.log || { \
		echo "the reset check stopped without naming verdict_valid"; tail -n 12 $(TEST_DIR)/reset_bad/sim.log; exit 1; }
	@echo "register out of reset found: $$(grep '^reset check: verdict_valid' $(TEST_DIR)/reset_bad/sim.log)"

# The copy of the partition netlist has its scan output gates turned into ORs. The target passes
# only when the check names a scan output that is not held at 0.
scan-gate-bad: $(TEST_DIR)/cells/cells.f
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	@mkdir -p $(TEST_DIR)/scan_gate_bad
	@python3 scripts/netlist_fault.py $(TEST_PIPE_FINAL)/$(PIPE).v $(TEST_DIR)/scan_gate_bad/$(PIPE).v --ungate
	$(call reset_files,$(TEST_DIR)/scan_gate_bad,-f $(TEST_DIR)/cells/cells.f $(TEST_DIR)/scan_gate_bad/$(PIPE).v,RESET_PARTITION)
	@if $(call reset_run,$(TEST_DIR)/scan_gate_bad); then echo "the reset check passes ungated scan outputs"; exit 1; fi
	@grep -q "^reset check: scan_out\[[0-9]*\] not held at 0" $(TEST_DIR)/scan_gate_bad/sim.log || { \
		echo "the reset check stopped without naming a scan output"; tail -n 12 $(TEST_DIR)/scan_gate_bad/sim.log; exit 1; }
	@echo "ungated scan outputs found: $$(grep -c '^reset check: scan_out.* not held at 0' $(TEST_DIR)/scan_gate_bad/sim.log) chains"

# MBIST ON THE NETLISTS
# The testbench's own runs with the top and partition netlists in place of the RTL. Its file list
# loses the RTL folder, so that no module can come from there, and takes the bench and model from
# TEST_TB_DIR and TEST_MODEL_DIR.
MBIST_RUNS := mbist mbist_fault mbist_abort
MBIST_PLUSARGS_mbist := +test=mbist
MBIST_PLUSARGS_mbist_fault := +test=mbist_fault +mbist_stuck=u_pipe5.u_destination_table.u_profile_sram \
	+word_fault=u_pipe0.g_row_3.u_sketch_row +word_fault_address=37 +word_fault_bit=19 +word_fault_value=0 \
	+coupling_fault=u_pipe +coupling_fault_aggressor=22 +coupling_fault_victim=41 +coupling_fault_bit=12
MBIST_PLUSARGS_mbist_abort := +test=mbist_abort

mbist-netlist: $(addprefix mbist-netlist-,$(MBIST_RUNS))

.PHONY: $(addprefix mbist-netlist-,$(MBIST_RUNS))
$(addprefix mbist-netlist-,$(MBIST_RUNS)): mbist-netlist-%: $(TEST_DIR)/cells/cells.f
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).v)
	@mkdir -p $(TEST_DIR)/mbist
	@{ echo "-f $(TEST_DIR)/cells/cells.f"; echo $(TEST_PIPE_FINAL)/$(PIPE).v; echo $(TEST_TOP_FINAL)/$(TOP).v; \
		grep -v -e '^rtl/' -e '^-y' -e '^+libext' tb/irl_tb.f | sed -e 's|^model/|$(TEST_MODEL_DIR)/|' -e 's|^tb/|$(TEST_TB_DIR)/|'; \
		} > $(TEST_DIR)/mbist/$*.f
	@$(call test_sim,$(TEST_DIR)/mbist/$*.f,irl_tb) $(MBIST_PLUSARGS_$*) > $(TEST_DIR)/mbist/$*.log 2>&1; status=$$?; \
		grep -h "ERROR\|error\|stuck bit" $(TEST_DIR)/mbist/$*.log | head -n 8; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(TEST_DIR)/mbist/$*.log)" != "BENCH PASS" ]; then \
			echo "$*: fails on the netlists, see $(TEST_DIR)/mbist/$*.log"; exit 1; fi
	@echo "$*: BENCH PASS on $(TEST_TOP_FINAL)/$(TOP).v and $(TEST_PIPE_FINAL)/$(PIPE).v"

# THRESHOLD SHARE
# SLVT at most 32% of the cells at each level; the fixture has two SLVT cells in three.
.PHONY: vt-share vt-bad
vt-share:
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).def)
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).def)
	python3 scripts/vt_share.py $(TEST_PIPE_FINAL)/$(PIPE).def $(TEST_TOP_FINAL)/$(TOP).def

vt-bad:
	@if python3 scripts/vt_share.py tests/cases/vt_bad.def > /dev/null; then \
		echo "tests/cases/vt_bad.def passes the threshold share"; exit 1; fi
	@echo "the threshold share rejects tests/cases/vt_bad.def"

# BUCKET ROW AGE
# The bucket table alone, with age_tick driven by the testbench, because the partition ticks it once
# in 2^30 refill ticks and no whole run gets that far.
.PHONY: age-unit age-bad

# $(1) folder, $(2) files read ahead of the RTL folder. The kit's cell models give the clock gates.
define age_files
	@mkdir -p $(1)
	@{ echo "-f $(TEST_DIR)/cells/cells.f"; echo $(TEST_RTL_DIR)/irl_pkg.sv; for file in $(2); do echo $$file; done; echo "-y $(TEST_RTL_DIR)"; \
		echo "-y $(TEST_TB_DIR)/models"; echo "+libext+.sv"; echo tb/unit/irl_bucket_age_tb.sv; } > $(1)/files.f
endef

# $(1) folder
age_run = $(call test_sim,$(1)/files.f,irl_bucket_age_tb) > $(1)/sim.log 2>&1

age-unit: $(TEST_DIR)/cells/cells.f
	$(call age_files,$(TEST_DIR)/age_unit,)
	@$(call age_run,$(TEST_DIR)/age_unit) && grep -q "^age check: [0-9]* cases passed" $(TEST_DIR)/age_unit/sim.log || { \
		grep -h "^wrong: " $(TEST_DIR)/age_unit/sim.log | head -n 12; tail -n 3 $(TEST_DIR)/age_unit/sim.log; exit 1; }
	@grep -h "^age check: " $(TEST_DIR)/age_unit/sim.log

# The copy of the table saturates the age at 2, so ticks alone never make a row full. The target
# passes only when the testbench names the row after three ticks, so that a crash is not taken for a
# catch.
age-bad: $(TEST_DIR)/cells/cells.f
	@mkdir -p $(TEST_DIR)/age_bad
	@sed "s/age_tick && (row_age_q\[offset\] != 2'd3)/age_tick \&\& (row_age_q[offset] != 2'd2)/" $(TEST_RTL_DIR)/irl_bucket_table.sv \
		> $(TEST_DIR)/age_bad/irl_bucket_table.sv
	@if cmp -s $(TEST_RTL_DIR)/irl_bucket_table.sv $(TEST_DIR)/age_bad/irl_bucket_table.sv; then \
		echo "the age increment was not found in $(TEST_RTL_DIR)/irl_bucket_table.sv, so the copy is not broken"; exit 1; fi
	$(call age_files,$(TEST_DIR)/age_bad,$(TEST_DIR)/age_bad/irl_bucket_table.sv)
	@if $(call age_run,$(TEST_DIR)/age_bad); then echo "the age check passes a table whose rows never age to full"; exit 1; fi
	@grep -q "^age check: FAILED, [0-9]* of [0-9]* cases wrong" $(TEST_DIR)/age_bad/sim.log \
		&& grep -q "^wrong: three ticks, " $(TEST_DIR)/age_bad/sim.log || { \
		echo "the age check stopped without finding the row after three ticks"; tail -n 12 $(TEST_DIR)/age_bad/sim.log; exit 1; }
	@echo "broken age increment found: $$(grep '^wrong: three ticks, ' $(TEST_DIR)/age_bad/sim.log)"

# CLOCK GATE WRAPPER
# The wrapper with the kit's own gate model, on directed and random enables.
.PHONY: gate-unit gate-unit-bad
GATE_DIR := $(TEST_DIR)/clock_gate

# $(1) folder, $(2) wrapper source
define gate_files
	@mkdir -p $(1)
	@{ echo "-f $(TEST_DIR)/cells/cells.f"; echo $(2); echo tb/unit/irl_clock_gate_tb.sv; } > $(1)/files.f
endef

# $(1) folder
gate_run = $(call test_sim,$(1)/files.f,irl_clock_gate_tb) > $(1)/sim.log 2>&1

gate-unit: $(TEST_DIR)/cells/cells.f
	$(call gate_files,$(GATE_DIR)/unit,$(TEST_RTL_DIR)/irl_clock_gate.sv)
	@$(call gate_run,$(GATE_DIR)/unit) && grep -q "^clock gate check: [0-9]* cases passed" $(GATE_DIR)/unit/sim.log || { \
		grep -h "^wrong: " $(GATE_DIR)/unit/sim.log | head -n 12; tail -n 3 $(GATE_DIR)/unit/sim.log; exit 1; }
	@grep -h "^clock gate check: " $(GATE_DIR)/unit/sim.log

# Two copies of the wrapper: a plain AND of clock and enable, and the kit's gate with its test enable
# tied low. The target passes only when the testbench fails each on the first directed case that the
# copy gets wrong, so that a crash is not taken for a catch.
GATE_BAD_CASE_and := enable rises while the clock is high
GATE_BAD_CASE_test := test enable with enable low

gate-unit-bad: $(TEST_DIR)/cells/cells.f
	@mkdir -p $(GATE_DIR)/and $(GATE_DIR)/test
	@sed '/^  ICGx2_ASAP7_75t_R u_gate (/,/^  );/c\  assign gated_clk = clk \& enable;' $(TEST_RTL_DIR)/irl_clock_gate.sv \
		> $(GATE_DIR)/and/irl_clock_gate.sv
	@sed "s/^\(    \.SE *\)(test_enable)/\1(1'b0)/" $(TEST_RTL_DIR)/irl_clock_gate.sv > $(GATE_DIR)/test/irl_clock_gate.sv
	@grep -q "^  assign gated_clk = clk & enable;" $(GATE_DIR)/and/irl_clock_gate.sv && ! grep -q ICG $(GATE_DIR)/and/irl_clock_gate.sv || { \
		echo "the gate instance was not found in $(TEST_RTL_DIR)/irl_clock_gate.sv, so the AND copy is not made"; exit 1; }
	@test "$$(diff $(TEST_RTL_DIR)/irl_clock_gate.sv $(GATE_DIR)/test/irl_clock_gate.sv | grep -c "^> *\.SE *(1'b0)")" = 1 || { \
		echo "the test enable pin was not found in $(TEST_RTL_DIR)/irl_clock_gate.sv, so the tied copy is not made"; exit 1; }
	$(call gate_files,$(GATE_DIR)/and,$(GATE_DIR)/and/irl_clock_gate.sv)
	$(call gate_files,$(GATE_DIR)/test,$(GATE_DIR)/test/irl_clock_gate.sv)
	@if $(call gate_run,$(GATE_DIR)/and); then echo "the clock gate check passes a plain AND of clock and enable"; exit 1; fi
	@if $(call gate_run,$(GATE_DIR)/test); then echo "the clock gate check passes a gate with its test enable tied low"; exit 1; fi
	@for copy in and test; do \
		case $$copy in and) name="$(GATE_BAD_CASE_and)";; test) name="$(GATE_BAD_CASE_test)";; esac; \
		grep -q "^clock gate check: FAILED, [0-9]* of [0-9]* cases wrong" $(GATE_DIR)/$$copy/sim.log \
			&& grep -q "^wrong: $$name, " $(GATE_DIR)/$$copy/sim.log || { \
			echo "the clock gate check stopped on the $$copy copy without failing '$$name'"; \
			tail -n 12 $(GATE_DIR)/$$copy/sim.log; exit 1; }; \
		echo "$$copy copy: $$(grep '^clock gate check: ' $(GATE_DIR)/$$copy/sim.log)"; \
		echo "$$copy copy: $$(grep -m 1 "^wrong: $$name, " $(GATE_DIR)/$$copy/sim.log)"; \
	done

# PORT-REGISTER SKEW ACROSS THE LEVELS
# From the flat timing run's clock reports, one a corner (make top-flat writes them). The fixture's
# chip port set has one register 55 ps from the mean, against a limit of 41.6 ps.
.PHONY: port-skew port-skew-bad
PORT_SKEW_DIR ?= $(TOP_DIR)/flat
PORT_SKEW_REPORTS = $(foreach corner,SS FF,$(PORT_SKEW_DIR)/flat_$(corner)_clocks.rpt)

port-skew:
	$(call test_input,$(PORT_SKEW_DIR)/flat_SS_clocks.rpt)
	$(call test_input,$(PORT_SKEW_DIR)/flat_FF_clocks.rpt)
	python3 scripts/check_port_skew.py $(PORT_SKEW_REPORTS)

port-skew-bad:
	@mkdir -p $(TEST_DIR)
	@if python3 scripts/check_port_skew.py tests/cases/port_skew_bad.rpt > $(TEST_DIR)/port_skew_bad.log 2>&1; then \
		echo "tests/cases/port_skew_bad.rpt passes the port-register skew check"; exit 1; fi
	@grep -q "chip_ports: .* FAIL" $(TEST_DIR)/port_skew_bad.log || { \
		echo "the port-register skew check failed without naming the chip port set"; cat $(TEST_DIR)/port_skew_bad.log; exit 1; }
	@echo "the port-register skew check rejects tests/cases/port_skew_bad.rpt: $$(grep 'chip_ports' $(TEST_DIR)/port_skew_bad.log)"

# FLAT MARGINS
# The bad report is release 2.1's flat setup at SS, +5.5 ps at the lockup latch, against the +13.7 ps
# target.
.PHONY: top-flat-bad
top-flat-bad:
	@mkdir -p $(TEST_DIR)
	@if python3 scripts/check_flat_timing.py --setup SS tests/cases/flat_bad_SS.rpt $(TOP_FLAT_SETUP_PS) \
		> $(TEST_DIR)/flat_bad.log 2>&1; then echo "tests/cases/flat_bad_SS.rpt passes the flat margin check"; exit 1; fi
	@grep -q "^flat timing: setup at SS .* FAIL$$" $(TEST_DIR)/flat_bad.log || { \
		echo "the flat margin check failed without naming the setup miss"; cat $(TEST_DIR)/flat_bad.log; exit 1; }
	@echo "the flat margin check rejects tests/cases/flat_bad_SS.rpt: $$(grep '^flat timing: setup' $(TEST_DIR)/flat_bad.log)"

# RELEASE 2.1'S TESTBENCH ON THIS RELEASE'S MEMORY MODELS
# With no fault plusargs beyond its own, the earlier bench must log the same lines on both sets of
# models. The bad set reads bit 0 of every word of the small memory as 1 with no plusarg at all.
.PHONY: bench-models bench-models-bad
bench-models:
	scripts/bench_models.sh $(RELEASE_2_1) tb/models $(TEST_DIR)/bench_models

bench-models-bad:
	@rm -rf $(TEST_DIR)/bench_models_bad && mkdir -p $(TEST_DIR)/bench_models_bad/models
	@cp tb/models/*.sv $(TEST_DIR)/bench_models_bad/models/
	@sed -i 's/rd_out <= memory\[addr_in\]/rd_out <= memory[addr_in] | 28'"'"'d1/' $(TEST_DIR)/bench_models_bad/models/fakeram7_64x28.sv
	@if cmp -s tb/models/fakeram7_64x28.sv $(TEST_DIR)/bench_models_bad/models/fakeram7_64x28.sv; then \
		echo "the read of tb/models/fakeram7_64x28.sv was not found, so the bad models are not made"; exit 1; fi
	@if scripts/bench_models.sh $(RELEASE_2_1) $(TEST_DIR)/bench_models_bad/models $(TEST_DIR)/bench_models_bad/out \
		> $(TEST_DIR)/bench_models_bad/check.log 2>&1; then echo "the bench models check passes the bad models"; exit 1; fi
	@grep -q ": differs, " $(TEST_DIR)/bench_models_bad/check.log || { \
		echo "the bench models check failed without a differing run"; tail -n 12 $(TEST_DIR)/bench_models_bad/check.log; exit 1; }
	@echo "the bench models check rejects the bad models: $$(grep -c ': differs, ' $(TEST_DIR)/bench_models_bad/check.log) runs differ"

# MUTANTS OF RELEASE 2.1, ROW BY ROW
# Release 2.1's tables come from sign-off's mutant check on its release commit (runs/mutants_2_1).
# Rows are matched without their line numbers. Where the RTL changed since release 2.1, the draw can
# lack an earlier row, and such a row is listed as not drawn and not compared. The bad table marks
# one of this build's caught mutants as survived.
.PHONY: mutants-compare mutants-compare-bad
mutants-compare:
	$(call test_input,$(BUILD)/signoff/$(PIPE)/mutants/mutants.csv)
	$(call test_input,$(BUILD)/signoff/$(TOP)/mutants/mutants.csv)
	python3 scripts/mutant_compare.py $(PIPE) runs/mutants_2_1/$(PIPE).csv $(BUILD)/signoff/$(PIPE)/mutants/mutants.csv
	python3 scripts/mutant_compare.py $(TOP) runs/mutants_2_1/$(TOP).csv $(BUILD)/signoff/$(TOP)/mutants/mutants.csv

mutants-compare-bad:
	@mkdir -p $(TEST_DIR)
	@awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $$3 == "caught" { $$3 = "survived"; done = 1 } { print }' \
		runs/mutants_2_1/$(PIPE).csv > $(TEST_DIR)/mutants_bad.csv
	@if python3 scripts/mutant_compare.py $(PIPE) runs/mutants_2_1/$(PIPE).csv $(TEST_DIR)/mutants_bad.csv \
		> $(TEST_DIR)/mutants_bad.log 2>&1; then echo "the mutant comparison passes a table with a lost catch"; exit 1; fi
	@grep -q "^  lost all " $(TEST_DIR)/mutants_bad.log || { \
		echo "the mutant comparison failed without naming the lost mutant"; cat $(TEST_DIR)/mutants_bad.log; exit 1; }
	@echo "the mutant comparison rejects a table with a lost catch: $$(grep '^  lost' $(TEST_DIR)/mutants_bad.log | cut -c 1-100)"

# TOP FLOORPLAN RULES
# Channels, edge strips, partition order and orientation, pin sides, layers and chains of the placed
# top, and its die, partition places and bump feed points against release 1.1's. The bad copy moves
# u_pipe0 2 um north, which widens its channel to 9.8 um.
.PHONY: floorplan-check-top floorplan-bad-top
TOP_PLACED_DEF ?= $(TOP_DIR)/placed.def

floorplan-check-top:
	$(call test_input,$(TOP_PLACED_DEF))
	$(call test_input,$(TOP_PARTITION_DIR)/$(PIPE).lef)
	$(call release_input,RELEASE_1_1_TOP_DEF)
	$(call release_input,RELEASE_1_1_BUMPS)
	python3 scripts/check_floorplan.py $(TOP) $(TOP_PLACED_DEF) --stitched --lef $(TOP_PARTITION_DIR)/$(PIPE).lef \
		--reference $(RELEASE_1_1_TOP_DEF) --bumps flow/$(TOP)/bumps.toml --bumps-reference $(RELEASE_1_1_BUMPS)

floorplan-bad-top:
	$(call test_input,$(TOP_PLACED_DEF))
	$(call test_input,$(TOP_PARTITION_DIR)/$(PIPE).lef)
	@mkdir -p $(TEST_DIR)/floorplan_bad_top
	@sed -E 's/^( *- u_pipe0 $(PIPE) \+ FIXED \( [0-9]+ )([0-9]+)( \) N ;)$$/echo "\1$$((\2 + 2000))\3"/e' $(TOP_PLACED_DEF) \
		> $(TEST_DIR)/floorplan_bad_top/$(TOP).def
	@if cmp -s $(TOP_PLACED_DEF) $(TEST_DIR)/floorplan_bad_top/$(TOP).def; then \
		echo "u_pipe0 was not found in $(TOP_PLACED_DEF), so the copy is not moved"; exit 1; fi
	@if python3 scripts/check_floorplan.py $(TOP) $(TEST_DIR)/floorplan_bad_top/$(TOP).def --stitched \
		--lef $(TOP_PARTITION_DIR)/$(PIPE).lef > $(TEST_DIR)/floorplan_bad_top/check.log 2>&1; then \
		echo "the top floorplan rules pass a channel of 9.8 um"; exit 1; fi
	@grep -q "^FAIL partitions/west/channels" $(TEST_DIR)/floorplan_bad_top/check.log || { \
		echo "the top floorplan rules failed without naming the west channels"; tail -n 12 $(TEST_DIR)/floorplan_bad_top/check.log; exit 1; }
	@echo "the top floorplan rules reject the moved copy: $$(grep '^FAIL partitions/west/channels' $(TEST_DIR)/floorplan_bad_top/check.log)"

# RELEASE 1.1 FLOORPLAN
# Copies of the checked inputs, each with one fault, compared with release 1.1 as the two floorplan
# checks do. The partition copy moves the source bucket SRAM 0.5 um east, the top copy flips u_pipe3
# to FS, and the bumps copy moves the first VDD feed point 1 um east. A bad copy is caught only if
# its check closes with a count of failures and names the fault, so a crash is never taken for a catch.
.PHONY: floorplan-bad-reference floorplan-bad-reference-top floorplan-bad-bumps
BAD_SRAM := u_source_table.u_bucket_sram.u_macro

# $(1) log of the bad copy's check, $(2) FAIL line it must hold
floorplan_caught = @grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(1) || { \
		echo "the check of the bad copy closed without a count of failures"; tail -n 12 $(1); exit 1; }; \
	grep -q "^FAIL $(2)" $(1) || { echo "the check of the bad copy did not report $(2)"; tail -n 12 $(1); exit 1; }; \
	echo "caught: $$(grep "^FAIL $(2)" $(1))"

floorplan-bad-reference:
	$(call test_input,$(PIPE_PLACED_DEF))
	$(call release_input,RELEASE_1_1_PIPE_DEF)
	@mkdir -p $(TEST_DIR)/floorplan_bad_reference
	@sed -E 's/^( *- $(BAD_SRAM) \S+ \+ FIXED \( )([0-9]+)( [0-9]+ \) \S+ ;)$$/echo "\1$$((\2 + 500))\3"/e' $(PIPE_PLACED_DEF) \
		> $(TEST_DIR)/floorplan_bad_reference/$(PIPE).def
	@if cmp -s $(PIPE_PLACED_DEF) $(TEST_DIR)/floorplan_bad_reference/$(PIPE).def; then \
		echo "$(BAD_SRAM) was not found in $(PIPE_PLACED_DEF), so the copy is not moved"; exit 1; fi
	@if python3 scripts/check_floorplan.py $(PIPE) $(TEST_DIR)/floorplan_bad_reference/$(PIPE).def --stitched \
		--reference $(RELEASE_1_1_PIPE_DEF) > $(TEST_DIR)/floorplan_bad_reference/check.log 2>&1; then \
		echo "the partition floorplan passes against release 1.1 with an SRAM moved 0.5 um"; exit 1; fi
	$(call floorplan_caught,$(TEST_DIR)/floorplan_bad_reference/check.log,reference/macros: .*$(BAD_SRAM) at)

floorplan-bad-reference-top:
	$(call test_input,$(TOP_PLACED_DEF))
	$(call test_input,$(TOP_PARTITION_DIR)/$(PIPE).lef)
	$(call release_input,RELEASE_1_1_TOP_DEF)
	@mkdir -p $(TEST_DIR)/floorplan_bad_reference_top
	@sed -E 's/^( *- u_pipe3 $(PIPE) \+ FIXED \( -?[0-9]+ -?[0-9]+ \) )N ;$$/\1FS ;/' $(TOP_PLACED_DEF) \
		> $(TEST_DIR)/floorplan_bad_reference_top/$(TOP).def
	@if cmp -s $(TOP_PLACED_DEF) $(TEST_DIR)/floorplan_bad_reference_top/$(TOP).def; then \
		echo "u_pipe3 in N was not found in $(TOP_PLACED_DEF), so the copy is not flipped"; exit 1; fi
	@if python3 scripts/check_floorplan.py $(TOP) $(TEST_DIR)/floorplan_bad_reference_top/$(TOP).def --stitched \
		--lef $(TOP_PARTITION_DIR)/$(PIPE).lef --reference $(RELEASE_1_1_TOP_DEF) \
		> $(TEST_DIR)/floorplan_bad_reference_top/check.log 2>&1; then \
		echo "the top floorplan passes against release 1.1 with u_pipe3 flipped"; exit 1; fi
	$(call floorplan_caught,$(TEST_DIR)/floorplan_bad_reference_top/check.log,reference/partitions: .*u_pipe3 at [^;]* FS)

floorplan-bad-bumps:
	$(call test_input,$(TOP_PLACED_DEF))
	$(call test_input,$(TOP_PARTITION_DIR)/$(PIPE).lef)
	$(call release_input,RELEASE_1_1_BUMPS)
	@mkdir -p $(TEST_DIR)/floorplan_bad_bumps
	@awk '/^  \[/ && !moved { $$0 = sprintf("  %s %.3f, %s", $$1, $$2 + 1, $$3); moved = 1 } 1' flow/$(TOP)/bumps.toml \
		> $(TEST_DIR)/floorplan_bad_bumps/bumps.toml
	@if cmp -s flow/$(TOP)/bumps.toml $(TEST_DIR)/floorplan_bad_bumps/bumps.toml; then \
		echo "flow/$(TOP)/bumps.toml holds no feed point, so the copy is not moved"; exit 1; fi
	@if python3 scripts/check_floorplan.py $(TOP) $(TOP_PLACED_DEF) --stitched --lef $(TOP_PARTITION_DIR)/$(PIPE).lef \
		--bumps $(TEST_DIR)/floorplan_bad_bumps/bumps.toml --bumps-reference $(RELEASE_1_1_BUMPS) \
		> $(TEST_DIR)/floorplan_bad_bumps/check.log 2>&1; then \
		echo "the top bump feed points pass against release 1.1 with one point moved 1 um"; exit 1; fi
	$(call floorplan_caught,$(TEST_DIR)/floorplan_bad_bumps/check.log,reference/bumps: 1 removed and 1 added)

# MBIST THROUGH THE TAP PINS
# The final netlists of both levels driven from the die's TAP pins alone: instruction codes, register
# lengths, March C- order, run length, abort, core reset and the fail map of every memory. The script
# also runs a copy of the top netlist with two fail flags crossed, which must fail.
tap-mbist:
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).v)
	@scripts/tap_mbist_check.sh $(TEST_DIR)/tap_mbist $(TEST_PIPE_FINAL)/$(PIPE).v $(TEST_TOP_FINAL)/$(TOP).v $(REVISION_IDCODE)

# A copy of the partition netlist whose collar check_q registers keep their value while MBIST is idle,
# as behind a closed clock gate. An abort by trst_n on a read leaves them loaded, so the next run
# flags good memories. The target passes only when the abort falls on a read and that run fails.
TAP_IDLE_BAD_DIR := $(TEST_DIR)/tap_mbist_idle_bad

tap-mbist-idle-bad: $(TEST_DIR)/cells/cells.f
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).v)
	@mkdir -p $(TAP_IDLE_BAD_DIR)
	@python3 scripts/netlist_fault.py $(TEST_PIPE_FINAL)/$(PIPE).v $(TAP_IDLE_BAD_DIR)/$(PIPE).v --idle-hold check_q
	@printf '%s\n' "-f $(TEST_DIR)/cells/cells.f" $(TAP_IDLE_BAD_DIR)/$(PIPE).v $(TEST_TOP_FINAL)/$(TOP).v scripts/tap_mbist_tb.sv \
		> $(TAP_IDLE_BAD_DIR)/files.f
	@if $(call test_sim,$(TAP_IDLE_BAD_DIR)/files.f,tap_mbist_tb) +idcode=$(REVISION_IDCODE:0x%=%) \
		> $(TAP_IDLE_BAD_DIR)/sim.log 2>&1; then echo "the TAP check passes collars that hold check_q while idle"; exit 1; fi
	@grep -q "^ok: trst_n aborts the March after operation [0-9]*, a read" $(TAP_IDLE_BAD_DIR)/sim.log \
		&& grep -q "^wrong: a run after an abort on a read reads done 1 running 0 flags [0-9a-f]*" $(TAP_IDLE_BAD_DIR)/sim.log || { \
		echo "the TAP check stopped without failing the run after an abort on a read"; tail -n 8 $(TAP_IDLE_BAD_DIR)/sim.log; exit 1; }
	@echo "held compare registers found: $$(grep '^wrong: a run after an abort on a read' $(TAP_IDLE_BAD_DIR)/sim.log)"

# SPARE CELLS
# Every cluster of the final layouts against the plan: its mix, ties, open outputs, clock, placement
# and, in the partition, its reach. SPARE_USED names the list of spares that a metal change took into
# use. Those must be in use in the layout and no others. The listing of each level goes to $(SPARE_DIR),
# with the used spares marked.
.PHONY: spare-check spare-check-pipe spare-check-top spare-bad
SPARE_DIR := $(TEST_DIR)/spares
SPARE_USED ?=
spare_used = $(if $(SPARE_USED),--used $(SPARE_USED))

spare-check:
	@status=0; \
	$(MAKE) --no-print-directory spare-check-pipe || status=1; \
	$(MAKE) --no-print-directory spare-check-top || status=1; \
	exit $$status

spare-check-pipe:
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).def)
	$(if $(SPARE_USED),$(call test_input,$(SPARE_USED)))
	@mkdir -p $(SPARE_DIR)
	python3 scripts/spare_check.py $(PIPE) $(TEST_PIPE_FINAL)/$(PIPE).def $(spare_used) --report $(SPARE_DIR)/$(PIPE).rpt

spare-check-top:
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).def)
	$(call test_input,$(TOP_PARTITION_DIR)/$(PIPE).lef)
	@mkdir -p $(SPARE_DIR)
	python3 scripts/spare_check.py $(TOP) $(TEST_TOP_FINAL)/$(TOP).def --lef $(TOP_PARTITION_DIR)/$(PIPE).lef \
		--report $(SPARE_DIR)/$(TOP).rpt

# Copies of the partition's DEF, one with a spare input off its tie net and one with a spare output
# driving a gate of the design. With a list of used spares, a third copy has the output of a used
# spare taken off its net. The target passes only when the check names each fault.
SPARE_FLOAT := spare_c05_nand2_1/B
SPARE_LOAD := spare_c05_inv_0/Y
SPARE_OPEN := spare_c06_inv_0/Y
SPARE_FAULTS := float load $(if $(SPARE_USED),open)

spare-bad:
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).def)
	$(if $(SPARE_USED),$(call test_input,$(SPARE_USED)))
	@mkdir -p $(SPARE_DIR)/bad
	@python3 scripts/spare_fault.py $(TEST_PIPE_FINAL)/$(PIPE).def $(SPARE_DIR)/bad/float.def --float $(SPARE_FLOAT)
	@python3 scripts/spare_fault.py $(TEST_PIPE_FINAL)/$(PIPE).def $(SPARE_DIR)/bad/load.def --load $(SPARE_LOAD)
	$(if $(SPARE_USED),@python3 scripts/spare_fault.py $(TEST_PIPE_FINAL)/$(PIPE).def $(SPARE_DIR)/bad/open.def --open $(SPARE_OPEN))
	@for fault in $(SPARE_FAULTS); do \
		if python3 scripts/spare_check.py $(PIPE) $(SPARE_DIR)/bad/$$fault.def $(spare_used) > $(SPARE_DIR)/bad/$$fault.log 2>&1; then \
			echo "the spare check passes $(SPARE_DIR)/bad/$$fault.def"; exit 1; fi; done
	@grep -q "^FAIL inputs: .*$(SPARE_FLOAT) unconnected" $(SPARE_DIR)/bad/float.log || { \
		echo "the spare check failed without naming the floating input $(SPARE_FLOAT)"; grep "^FAIL" $(SPARE_DIR)/bad/float.log; exit 1; }
	@grep -q "^FAIL outputs: .*$(SPARE_LOAD) drives " $(SPARE_DIR)/bad/load.log || { \
		echo "the spare check failed without naming the loaded output $(SPARE_LOAD)"; grep "^FAIL" $(SPARE_DIR)/bad/load.log; exit 1; }
	$(if $(SPARE_USED),@grep -q "^FAIL used/outputs: .*$(SPARE_OPEN) drives no pin" $(SPARE_DIR)/bad/open.log || { \
		echo "the spare check failed without naming the open output $(SPARE_OPEN)"; grep "^FAIL" $(SPARE_DIR)/bad/open.log; exit 1; })
	@echo "the spare check rejects the floating input: $$(grep -o '$(SPARE_FLOAT) unconnected' $(SPARE_DIR)/bad/float.log)"
	@echo "the spare check rejects the loaded output: $$(grep -o '$(SPARE_LOAD) drives [^;]*' $(SPARE_DIR)/bad/load.log)"
	$(if $(SPARE_USED),@echo "the spare check rejects the open output of a used spare: $$(grep -o '$(SPARE_OPEN) drives no pin' $(SPARE_DIR)/bad/open.log)")

# REVISION TIES
# The top's revision bits against the ID register and the IDCODE of the register map. Each bit has a
# pair of tie cells side by side, one of the right value driving logic and nothing else, the other
# open. Either cell of the pair may drive, since a metal change moves a bit to the other one.
.PHONY: revision-check revision-bad
REVISION_DIR := $(TEST_DIR)/revision
REVISION_ID := 0x1C1D0003
REVISION_IDCODE := 0x31C1D001

# $(1) netlist, $(2) DEF
revision_check = python3 scripts/revision_check.py $(1) $(2) --top $(TOP) --id $(REVISION_ID) --idcode $(REVISION_IDCODE) \
	--lef $(TOP_PARTITION_DIR)/$(PIPE).lef

revision-check:
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).v)
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).def)
	$(call test_input,$(TOP_PARTITION_DIR)/$(PIPE).lef)
	@mkdir -p $(REVISION_DIR)
	$(call revision_check,$(TEST_TOP_FINAL)/$(TOP).v,$(TEST_TOP_FINAL)/$(TOP).def) --report $(REVISION_DIR)/$(TOP).rpt

# One copy drives ID bit 0 from a NAND2 of the reset port in place of the tie cell that drives it. The
# other moves the loads of ID bit 0 to the other cell of its pair, which gives the wrong value. Each
# copy must fail on ID bit 0.
REVISION_FAULT_TIE := u_regs.u_revision.g_bit[0].g_one.u_tie
REVISION_FAULT_BIT := u_regs.u_revision.g_bit[0]

revision-bad:
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).v)
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).def)
	$(call test_input,$(TOP_PARTITION_DIR)/$(PIPE).lef)
	@rm -rf $(REVISION_DIR)/bad $(REVISION_DIR)/bad_swap
	@python3 scripts/revision_fault.py $(TEST_TOP_FINAL)/$(TOP).v $(TEST_TOP_FINAL)/$(TOP).def $(REVISION_DIR)/bad \
		--tie '$(REVISION_FAULT_TIE)'
	@python3 scripts/revision_fault.py $(TEST_TOP_FINAL)/$(TOP).v $(TEST_TOP_FINAL)/$(TOP).def $(REVISION_DIR)/bad_swap \
		--swap '$(REVISION_FAULT_BIT)'
	@for fault in bad bad_swap; do \
		if $(call revision_check,$(REVISION_DIR)/$$fault/$(TOP).v,$(REVISION_DIR)/$$fault/$(TOP).def) \
			> $(REVISION_DIR)/$$fault/check.log 2>&1; then echo "the revision check passes $(REVISION_DIR)/$$fault"; exit 1; fi; done
	@grep -q '^FAIL revision/ties: ID\[0\] has no tie cell' $(REVISION_DIR)/bad/check.log || { \
		echo "the revision check failed without naming ID bit 0"; grep "^FAIL" $(REVISION_DIR)/bad/check.log; exit 1; }
	@grep -q '^FAIL revision/values: ID\[0\] [^;]* giving [01] where [01] is expected' $(REVISION_DIR)/bad_swap/check.log || { \
		echo "the revision check failed without naming the value of ID bit 0"; grep "^FAIL" $(REVISION_DIR)/bad_swap/check.log; exit 1; }
	@echo "the revision check rejects the gate on ID bit 0: $$(grep -o 'ID\[0\] has no tie cell' $(REVISION_DIR)/bad/check.log)"
	@echo "the revision check rejects ID bit 0 on the other cell: $$(grep -o 'ID\[0\] [^;]* is expected' $(REVISION_DIR)/bad_swap/check.log)"

# RELEASE 2.1 AGAINST RELEASE 2.0
# Every module that irl_top elaborates, each synthesized from one release and proved against the
# other's RTL, both ways. A proof reads every file of its release and keeps all other modules as
# black boxes, which the checker compares at their pins, so each module is proved on its own logic
# and its children by their own proofs. The memory macros are compared at their pins too, and the
# tie cells of irl_revision by their Liberty functions.
.PHONY: rtl-equiv rtl-equiv-bad rtl-equiv-enables rtl-equiv-outputs-bad rtl-equiv-controls-bad

RTL_EQUIV_DIR := $(BUILD)/checks/rtl_equiv
RTL_EQUIV_BASE := 0871b37
RTL_EQUIV_OLD := $(RTL_EQUIV_DIR)/release_2.0/rtl
RTL_EQUIV_TOP := irl_top
RTL_EQUIV_PACKAGE := irl_pkg.sv
RTL_EQUIV_MODULES := irl_top irl_reset irl_reset_sync irl_pipe irl_pipe_timebase irl_hash irl_sketch_row irl_sketch_min \
	irl_bucket_table irl_sram_1p_64x28 irl_sram_2p_128x64 irl_class_buckets irl_verdict irl_pipe_counter irl_pipe_regs \
	irl_agg irl_ring_bridge irl_sync irl_regs irl_revision irl_tap irl_mbist_seq
# The checker refuses paths through links, so the jobs run in the real folder.
RTL_EQUIV_REAL = $(shell mkdir -p $(RTL_EQUIV_DIR) && cd $(RTL_EQUIV_DIR) && pwd -P)

# irl_revision is proved once for each set of parameters that irl_regs and irl_tap give it.
RTL_EQUIV_UNITS := $(filter-out irl_revision,$(RTL_EQUIV_MODULES)) irl_revision.id irl_revision.version
RTL_EQUIV_PARAMETERS_irl_revision.id := WIDTH=16 VALUE=16'h0003
RTL_EQUIV_PARAMETERS_irl_revision.version := WIDTH=4 VALUE=4'h3

# Clocks by module, clk alone where none are named
RTL_EQUIV_CLOCKS_irl_top := clk ring_clk tck
RTL_EQUIV_CLOCKS_irl_reset := clk ring_clk
RTL_EQUIV_CLOCKS_irl_ring_bridge := clk ring_clk
RTL_EQUIV_CLOCKS_irl_tap := tck
RTL_EQUIV_CLOCKS_irl_revision :=
RTL_EQUIV_PERIOD_clk := 833
RTL_EQUIV_PERIOD_ring_clk := 10000
RTL_EQUIV_PERIOD_tck := 40000
rtl_equiv_clocks = $(if $(filter undefined,$(origin RTL_EQUIV_CLOCKS_$(1))),clk,$(RTL_EQUIV_CLOCKS_$(1)))

# OUTPUTS PROOFS
# A module whose registers may hold other values than release 2.0's in cycles that no later stage
# reads (a stage register that gains its valid as enable) is proved at its outputs alone, from a
# reset held for RTL_EQUIV_RESET_CYCLES edges, with no register paired. The others keep the proof
# that relates their registers, which fails on such a module without an answer.
RTL_EQUIV_OUTPUTS ?= irl_sketch_row irl_bucket_table
RTL_EQUIV_RESET_CYCLES := 2
RTL_EQUIV_RESET := rst_n
rtl_equiv_kind = $(if $(filter $(firstword $(subst ., ,$(1))),$(RTL_EQUIV_OUTPUTS)),outputs,registers)

# CONTROL PROOFS
# The modules with several clocks are proved once more with their registers paired by name against
# the word-level netlist of the other release, so that the checker looks for glitches on all their
# clocks at once. It then refuses a clock or clear that does not come from one input or synchronizer
# through buffers and clock gates, and a pulse on a clock, clear or wired port that the reference
# lacks. The proofs above leave glitches on these modules unchecked.
RTL_EQUIV_CONTROLS := $(foreach module,$(RTL_EQUIV_MODULES),$(if $(word 2,$(call rtl_equiv_clocks,$(module))),$(module)))

# MENDED MODULES
# Four modules differ from release 2.0 by design. irl_ring_bridge and irl_mbist_seq are proved equal
# both ways with the core reset rst_n held at 1, in the control proof of irl_ring_bridge too. That
# proves all that they do outside a core reset, the ring half with its own reset and clear included,
# and nothing that a core reset does. Each is proved once more with rst_n free, one way, and must be
# found unequal at the port named, so that a lost change is seen.
# irl_sketch_row and irl_class_buckets have no such proof, and theirs must find them unequal both ways.
# Neither is proved against release 2.0. The sketch row's write_tick_q has no reset, and from reset
# with decay_tick at 0 the checker relates no registers and gives no answer. The class buckets take a
# written BURST one edge later, which only a BURST held at one value would hide.
RTL_EQUIV_HELD_irl_ring_bridge := rst_n=1
RTL_EQUIV_HELD_irl_mbist_seq := rst_n=1
RTL_EQUIV_HELD := $(foreach module,$(RTL_EQUIV_MODULES),$(if $(RTL_EQUIV_HELD_$(module)),$(module)))
RTL_EQUIV_UNEQUAL := irl_sketch_row irl_class_buckets
RTL_EQUIV_DIFFERS_irl_sketch_row := count
RTL_EQUIV_DIFFERS_irl_class_buckets := levels
RTL_EQUIV_DIFFERS_irl_ring_bridge := ring_out_data
RTL_EQUIV_DIFFERS_irl_mbist_seq := fail

# The clock gate wrapper is new in release 2.1 and has no counterpart in 2.0. It is read with the
# modules that instantiate it, so their proofs see the kit's gate cell, and is proved by none alone.
RTL_EQUIV_INLINE := irl_clock_gate

# $(1) RTL folder
rtl_equiv_sources = $(addprefix $(1)/,$(RTL_EQUIV_PACKAGE) $(addsuffix .sv,$(RTL_EQUIV_MODULES))) \
	$(wildcard $(addprefix $(1)/,$(addsuffix .sv,$(RTL_EQUIV_INLINE))))

# $(1) RTL folder, which must hold the package and one file a module and nothing else, $(2) files
# that it holds besides
define rtl_equiv_files
	@test "$$(cd $(1) && find . -type f | sed 's|^\./||' | LC_ALL=C sort | tr '\n' ' ')" \
		= "$(sort $(RTL_EQUIV_PACKAGE) $(addsuffix .sv,$(RTL_EQUIV_MODULES)) $(2)) " || { \
		echo "$(1) holds other files than $(RTL_EQUIV_PACKAGE) and one for each module of RTL_EQUIV_MODULES:"; ls $(1); exit 1; }
endef

# Release 2.0's rtl/ into $(RTL_EQUIV_OLD), as its commit holds it
define rtl_equiv_base
	@git cat-file -e $(RTL_EQUIV_BASE)^{commit} 2>/dev/null || { \
		echo "release 2.0 ($(RTL_EQUIV_BASE)) is not in this repository, so the RTL cannot be compared"; exit 1; }
	@rm -rf $(RTL_EQUIV_DIR)/release_2.0 && mkdir -p $(RTL_EQUIV_DIR)/release_2.0
	@git archive $(RTL_EQUIV_BASE) rtl | tar -x -C $(RTL_EQUIV_DIR)/release_2.0
	@python3 scripts/rtl_equiv_ports.py $(RTL_EQUIV_OLD)
	$(call rtl_equiv_files,rtl,$(addsuffix .sv,$(RTL_EQUIV_INLINE)))
	$(call rtl_equiv_files,$(RTL_EQUIV_OLD),)
endef

# $(1) RTL folder of the netlist, $(2) module, $(3) its parameters, $(4) output folder, $(5) word-level
# netlist to write as well, or nothing
define rtl_equiv_synth
	@SYNTH_TOP=$(2) SYNTH_DIR=$(4) SYNTH_SOURCES="$(call rtl_equiv_sources,$(1))" SYNTH_WORDS="$(5)" \
		SYNTH_BLACKBOXES="$(filter-out $(2),$(RTL_EQUIV_MODULES))" SYNTH_PARAMETERS="$(3)" SYNTH_LIBS="$(SYNTH_LIBS)" \
		SYNTH_CLOCKS="$(foreach clock,$(call rtl_equiv_clocks,$(2)),$(clock) $(RTL_EQUIV_PERIOD_$(clock)))" \
		$(release_synth_command) > $(4).log 2>&1 || { echo "$(4): synthesis failed"; tail -n 5 $(4).log; exit 1; }
endef

# $(1) proof, $(2) module, $(3) its parameters, $(4) RTL folder of the netlist, $(5) RTL folder of the
# reference, $(6) kind of proof (registers, outputs or controls), $(7) inputs held, as name=value. The
# checker's exit code goes to $(1)/status.
define rtl_equiv_proof
	@rm -rf $(RTL_EQUIV_DIR)/$(1) && mkdir -p $(RTL_EQUIV_DIR)/$(1)/in && date +%s > $(RTL_EQUIV_DIR)/$(1)/start
	$(call rtl_equiv_synth,$(4),$(2),$(3),$(RTL_EQUIV_DIR)/$(1)/synth,)
	@$(call release_reference_command,$(2),$(RTL_EQUIV_DIR)/$(1)/in/ref.v,$(call rtl_equiv_sources,$(5)),$(filter-out \
		$(2),$(RTL_EQUIV_MODULES)),$(3)) > $(RTL_EQUIV_DIR)/$(1)/reference.log 2>&1 || { \
		echo "$(1): no reference"; tail -n 5 $(RTL_EQUIV_DIR)/$(1)/reference.log; exit 1; }
	$(if $(filter controls,$(6)),$(call rtl_equiv_synth,$(5),$(2),$(3),$(RTL_EQUIV_DIR)/$(1)/words,$(RTL_EQUIV_DIR)/$(1)/in/words.v))
	@cp $(RTL_EQUIV_DIR)/$(1)/synth/$(2).v $(RTL_EQUIV_DIR)/$(1)/in/ && cp -r $(RTL_EQUIV_DIR)/$(1)/synth/stages $(RTL_EQUIV_DIR)/$(1)/in/stages
	@$(call release_job_command,$(RTL_EQUIV_DIR)/$(1),$(2),in/$(2).v,$(call rtl_equiv_clocks,$(2)),$(6),$(RTL_EQUIV_RESET),$(RTL_EQUIV_RESET_CYCLES))
	@$(call release_constants_command,$(RTL_EQUIV_DIR)/$(1),$(7))
	@$(call equiv_command,$(RTL_EQUIV_REAL)/$(1)) > $(RTL_EQUIV_REAL)/$(1)/equiv.log 2>&1; echo $$? > $(RTL_EQUIV_REAL)/$(1)/status
	@echo "$(1): $(6)$(if $(strip $(7)), with $(strip $(7)) held), $$(expr $$(date +%s) - $$(cat $(RTL_EQUIV_DIR)/$(1)/start)) s, $$($(call release_verdict,$(RTL_EQUIV_DIR)/$(1)/equiv.log))"

endef

# $(1) proof, $(2) module or module.set, $(3) RTL folder of the netlist, $(4) RTL folder of the reference
rtl_equiv_unit = $(call rtl_equiv_proof,$(1),$(firstword $(subst ., ,$(2))),$(RTL_EQUIV_PARAMETERS_$(2)),$(3),$(4),$(call \
	rtl_equiv_kind,$(2)),$(RTL_EQUIV_HELD_$(2)))

# $(1) proofs, $(2) exit code that each must end with, $(3) what the check says when one does not
define rtl_equiv_expect
	@for proof in $(1); do test "$$(cat $(RTL_EQUIV_DIR)/$$proof/status)" = $(2) || { \
		echo "$$proof: $(3), see $(RTL_EQUIV_DIR)/$$proof/equiv.log"; exit 1; }; done
endef

# Each box of a proof must be a module of the list, and each module below the top a box of some
# proof, so that the list is exactly what the top elaborates.
RTL_EQUIV_PROOFS := $(foreach unit,$(RTL_EQUIV_UNITS),$(unit)_2.1_by_2.0 $(unit)_2.0_by_2.1)
RTL_EQUIV_CONTROL_PROOFS := $(foreach module,$(RTL_EQUIV_CONTROLS),$(module)_controls_2.1_by_2.0 $(module)_controls_2.0_by_2.1)
RTL_EQUIV_UNEQUAL_PROOFS := $(foreach module,$(RTL_EQUIV_UNEQUAL),$(module)_2.1_by_2.0 $(module)_2.0_by_2.1) \
	$(foreach module,$(RTL_EQUIV_HELD),$(module)_unconstrained_2.1_by_2.0)
RTL_EQUIV_EQUAL_PROOFS := $(filter-out $(RTL_EQUIV_UNEQUAL_PROOFS),$(RTL_EQUIV_PROOFS) $(RTL_EQUIV_CONTROL_PROOFS))

rtl-equiv: rtl-equiv-bad rtl-equiv-enables rtl-equiv-outputs-bad rtl-equiv-controls-bad
	$(rtl_equiv_base)
	$(foreach unit,$(RTL_EQUIV_UNITS),$(call rtl_equiv_unit,$(unit)_2.1_by_2.0,$(unit),rtl,$(RTL_EQUIV_OLD)))
	$(foreach unit,$(RTL_EQUIV_UNITS),$(call rtl_equiv_unit,$(unit)_2.0_by_2.1,$(unit),$(RTL_EQUIV_OLD),rtl))
	$(foreach module,$(RTL_EQUIV_CONTROLS),$(call rtl_equiv_proof,$(module)_controls_2.1_by_2.0,$(module),,rtl,$(RTL_EQUIV_OLD),controls,$(RTL_EQUIV_HELD_$(module))))
	$(foreach module,$(RTL_EQUIV_CONTROLS),$(call rtl_equiv_proof,$(module)_controls_2.0_by_2.1,$(module),,$(RTL_EQUIV_OLD),rtl,controls,$(RTL_EQUIV_HELD_$(module))))
	$(foreach module,$(RTL_EQUIV_HELD),$(call rtl_equiv_proof,$(module)_unconstrained_2.1_by_2.0,$(module),,rtl,$(RTL_EQUIV_OLD),$(call rtl_equiv_kind,$(module))))
	@status=0; for proof in $(RTL_EQUIV_EQUAL_PROOFS); do test "$$(cat $(RTL_EQUIV_DIR)/$$proof/status)" = 0 || { \
		echo "$$proof: not proved, see $(RTL_EQUIV_DIR)/$$proof/equiv.log"; status=1; }; done; \
	for proof in $(RTL_EQUIV_UNEQUAL_PROOFS); do test "$$(cat $(RTL_EQUIV_DIR)/$$proof/status)" = 1 || { \
		echo "$$proof: not found unequal, see $(RTL_EQUIV_DIR)/$$proof/equiv.log"; status=1; }; done; exit $$status
	@$(foreach module,$(RTL_EQUIV_UNEQUAL) $(RTL_EQUIV_HELD),for proof in $(filter $(module)_%,$(RTL_EQUIV_UNEQUAL_PROOFS)); do \
		differs="$$($(call release_port_differs,$(RTL_EQUIV_DIR)/$$proof/equiv.log,$(RTL_EQUIV_DIFFERS_$(module))))"; \
		test -n "$$differs" || { echo "$$proof: unequal without a difference at $(RTL_EQUIV_DIFFERS_$(module))"; exit 1; }; \
		echo "$$proof: $$differs"; done;) true
	@boxes="$$(sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' $(foreach proof,$(RTL_EQUIV_PROOFS),$(RTL_EQUIV_DIR)/$(proof)/in/ref.v.boxes) \
		| sed 's/__[0-9a-f]*$$//' | LC_ALL=C sort -u | tr '\n' ' ')"; \
	test "$$boxes" = "$(sort $(filter-out $(RTL_EQUIV_TOP),$(RTL_EQUIV_MODULES))) " || { \
		echo "the proofs' black boxes are not the modules below $(RTL_EQUIV_TOP): $$boxes"; exit 1; }
	@echo "rtl-equiv: $(words $(RTL_EQUIV_MODULES)) modules compared with release 2.0 ($(RTL_EQUIV_BASE)) both ways in" \
		"$(words $(RTL_EQUIV_PROOFS)) proofs, $(words $(filter $(RTL_EQUIV_OUTPUTS),$(RTL_EQUIV_MODULES))) of them at their outputs alone:" \
		"$(words $(filter-out $(RTL_EQUIV_HELD) $(RTL_EQUIV_UNEQUAL),$(RTL_EQUIV_MODULES))) equal," \
		"$(words $(RTL_EQUIV_HELD)) equal with an input held ($$(echo '$(foreach module,$(RTL_EQUIV_HELD),$(module) with $(RTL_EQUIV_HELD_$(module));)' \
		| sed -e 's/;$$//' -e 's/;/,/g')) and unequal without it, $(words $(RTL_EQUIV_UNEQUAL)) unequal ($(RTL_EQUIV_UNEQUAL));" \
		"$(words $(RTL_EQUIV_CONTROLS)) with several clocks checked for glitches in $(words $(RTL_EQUIV_CONTROL_PROOFS)) more" \
		"$(foreach module,$(filter $(RTL_EQUIV_HELD),$(RTL_EQUIV_CONTROLS)),($(module) with $(RTL_EQUIV_HELD_$(module)) held))"

# A copy of the RTL with the monitor term dropped from verdict_allow. irl_verdict must be found
# unequal to release 2.0 both ways, since no answer is not a catch.
rtl-equiv-bad:
	$(rtl_equiv_base)
	@rm -rf $(RTL_EQUIV_DIR)/rtl_bad && cp -r rtl $(RTL_EQUIV_DIR)/rtl_bad
	@sed -i "s/(monitor || (final_reason == REASON_ALLOW))/(final_reason == REASON_ALLOW)/" $(RTL_EQUIV_DIR)/rtl_bad/irl_verdict.sv
	@if cmp -s rtl/irl_verdict.sv $(RTL_EQUIV_DIR)/rtl_bad/irl_verdict.sv; then \
		echo "the monitor term of verdict_allow was not found in rtl/irl_verdict.sv, so the copy is not broken"; exit 1; fi
	$(call rtl_equiv_proof,irl_verdict_bad_by_2.0,irl_verdict,,$(RTL_EQUIV_DIR)/rtl_bad,$(RTL_EQUIV_OLD),registers)
	$(call rtl_equiv_proof,irl_verdict_2.0_by_bad,irl_verdict,,$(RTL_EQUIV_OLD),$(RTL_EQUIV_DIR)/rtl_bad,registers)
	$(call rtl_equiv_expect,irl_verdict_bad_by_2.0 irl_verdict_2.0_by_bad,1,verdict_allow without the monitor term is not found unequal)
	@echo "rtl-equiv-bad: verdict_allow without the monitor term is found unequal to release 2.0 both ways"

# $(1) folder of the copy, $(2) fixture, $(3) module that it replaces
define rtl_equiv_fixture
	@rm -rf $(1) && cp -r rtl $(1) && cp $(2) $(1)/$(3).sv
	@if cmp -s rtl/$(3).sv $(1)/$(3).sv; then echo "$(2) is rtl/$(3).sv, so the copy is not changed"; exit 1; fi
endef

# A copy of irl_verdict whose reason registers load only behind the stage valid. The proof that
# relates the registers must end without a pass on a reason register that parts in a reachable state,
# while the outputs proof must pass both ways.
RTL_EQUIV_ENABLES := tests/cases/irl_verdict_stage_enables.sv

rtl-equiv-enables:
	$(rtl_equiv_base)
	$(call rtl_equiv_fixture,$(RTL_EQUIV_DIR)/rtl_enables,$(RTL_EQUIV_ENABLES),irl_verdict)
	$(call rtl_equiv_proof,irl_verdict_enables_by_2.0,irl_verdict,,$(RTL_EQUIV_DIR)/rtl_enables,$(RTL_EQUIV_OLD),registers)
	@test "$$(cat $(RTL_EQUIV_DIR)/irl_verdict_enables_by_2.0/status)" != 0 || { \
		echo "irl_verdict_enables_by_2.0: the registers are related although the reason registers hold other values"; exit 1; }
	@test -n "$$($(call release_register_parted,$(RTL_EQUIV_DIR)/irl_verdict_enables_by_2.0/equiv.log,reason_q\[1[0-2]\]))" || { \
		echo "irl_verdict_enables_by_2.0: ended without naming the reason registers"; \
		tail -n 3 $(RTL_EQUIV_DIR)/irl_verdict_enables_by_2.0/equiv.log; exit 1; }
	$(call rtl_equiv_proof,irl_verdict_enables_outputs_by_2.0,irl_verdict,,$(RTL_EQUIV_DIR)/rtl_enables,$(RTL_EQUIV_OLD),outputs)
	$(call rtl_equiv_proof,irl_verdict_2.0_by_enables_outputs,irl_verdict,,$(RTL_EQUIV_OLD),$(RTL_EQUIV_DIR)/rtl_enables,outputs)
	$(call rtl_equiv_expect,irl_verdict_enables_outputs_by_2.0 irl_verdict_2.0_by_enables_outputs,0,the outputs proof fails)
	@echo "rtl-equiv-enables: with the reason registers behind the stage valid, the register proof ends on" \
		"'$$($(call release_register_parted,$(RTL_EQUIV_DIR)/irl_verdict_enables_by_2.0/equiv.log,reason_q\[1[0-2]\]))'," \
		"and the outputs proof passes both ways"

# A copy of irl_class_buckets whose level loads only on a debit or a refill, so that a BURST written
# below the level takes effect at the next refill tick instead of the next edge. The outputs proof
# must find levels unequal both ways.
RTL_EQUIV_OUTPUTS_BAD := tests/cases/irl_class_buckets_burst_bad.sv

rtl-equiv-outputs-bad:
	$(rtl_equiv_base)
	$(call rtl_equiv_fixture,$(RTL_EQUIV_DIR)/rtl_outputs_bad,$(RTL_EQUIV_OUTPUTS_BAD),irl_class_buckets)
	$(call rtl_equiv_proof,irl_class_buckets_bad_by_2.0,irl_class_buckets,,$(RTL_EQUIV_DIR)/rtl_outputs_bad,$(RTL_EQUIV_OLD),outputs)
	$(call rtl_equiv_proof,irl_class_buckets_2.0_by_bad,irl_class_buckets,,$(RTL_EQUIV_OLD),$(RTL_EQUIV_DIR)/rtl_outputs_bad,outputs)
	$(call rtl_equiv_expect,irl_class_buckets_bad_by_2.0 irl_class_buckets_2.0_by_bad,1,a level that misses a lowered BURST is not found unequal)
	@for proof in irl_class_buckets_bad_by_2.0 irl_class_buckets_2.0_by_bad; do \
		test -n "$$($(call release_port_differs,$(RTL_EQUIV_DIR)/$$proof/equiv.log,levels))" || { \
		echo "$$proof: unequal without a difference at levels"; exit 1; }; done
	@echo "rtl-equiv-outputs-bad: a class level that misses a lowered BURST is found unequal both ways:" \
		"$$($(call release_port_differs,$(RTL_EQUIV_DIR)/irl_class_buckets_bad_by_2.0/equiv.log,levels))"

# A copy of irl_ring_bridge whose ring output valid is cleared by the ring reset synchronizer's output
# ANDed with the core reset, two clocks apart. The control proof must reject its netlist on that clear,
# and with the input held as in the proof of the real module it must still end without a pass on it.
rtl-equiv-controls-bad:
	$(rtl_equiv_base)
	@rm -rf $(RTL_EQUIV_DIR)/rtl_controls_bad && cp -r rtl $(RTL_EQUIV_DIR)/rtl_controls_bad
	@sed -i -e 's/^  always_ff @(posedge ring_clk or negedge ring_clear_n) begin$$/  wire out_clear_n = ring_clear_n \&\& rst_n;\n\n  always_ff @(posedge ring_clk or negedge out_clear_n) begin/' \
		-e 's/^    if (!ring_clear_n) begin$$/    if (!out_clear_n) begin/' $(RTL_EQUIV_DIR)/rtl_controls_bad/irl_ring_bridge.sv
	@test "$$(diff rtl/irl_ring_bridge.sv $(RTL_EQUIV_DIR)/rtl_controls_bad/irl_ring_bridge.sv | grep -c '^<')" = 2 || { \
		echo "the clear of out_valid was not found in rtl/irl_ring_bridge.sv, so the copy is not broken"; exit 1; }
	$(call rtl_equiv_proof,irl_ring_bridge_controls_bad_by_2.0,irl_ring_bridge,,$(RTL_EQUIV_DIR)/rtl_controls_bad,$(RTL_EQUIV_OLD),controls)
	$(call rtl_equiv_expect,irl_ring_bridge_controls_bad_by_2.0,3,a clear from two clocks is not rejected)
	@test -n "$$($(call release_control_refused,$(RTL_EQUIV_DIR)/irl_ring_bridge_controls_bad_by_2.0/equiv.log,out_valid))" || { \
		echo "irl_ring_bridge_controls_bad_by_2.0: rejected without naming the clear of out_valid"; exit 1; }
	$(call rtl_equiv_proof,irl_ring_bridge_controls_bad_held_by_2.0,irl_ring_bridge,,$(RTL_EQUIV_DIR)/rtl_controls_bad,$(RTL_EQUIV_OLD),controls,$(RTL_EQUIV_HELD_irl_ring_bridge))
	$(call rtl_equiv_expect,irl_ring_bridge_controls_bad_held_by_2.0,2,a clear from two clocks is not caught with $(RTL_EQUIV_HELD_irl_ring_bridge))
	@test -n "$$($(call release_control_hazard,$(RTL_EQUIV_DIR)/irl_ring_bridge_controls_bad_held_by_2.0/equiv.log,rst_n,out_valid))" || { \
		echo "irl_ring_bridge_controls_bad_held_by_2.0: ended without naming rst_n at the clear of out_valid"; exit 1; }
	@echo "rtl-equiv-controls-bad: the clear of out_valid from two clocks is rejected:" \
		"$$($(call release_control_refused,$(RTL_EQUIV_DIR)/irl_ring_bridge_controls_bad_by_2.0/equiv.log,out_valid))," \
		"and with $(RTL_EQUIV_HELD_irl_ring_bridge) held:" \
		"$$($(call release_control_hazard,$(RTL_EQUIV_DIR)/irl_ring_bridge_controls_bad_held_by_2.0/equiv.log,rst_n,out_valid))"

# CLOCK AGAINST RELEASE 1.1
# Insertion delay, the spread of register clock arrivals (sign-off's clock skew), skew over timed
# pairs and the sinks and clock nets that moved, between release 1.1's final partition and this one.
.PHONY: clock-compare
CLOCK_COMPARE_DIR := $(TEST_DIR)/clock_compare
R11_PIPE_FINAL = $(R11_SRC)/build/$(PIPE)/final

clock-compare:
	$(call test_input,$(R11_PIPE_FINAL)/$(PIPE).spef)
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).spef)
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/clock_compare.sh $(R11_PIPE_FINAL) $(TEST_PIPE_FINAL) $(CLOCK_COMPARE_DIR) 1.1 2.0
	@head -n 20 $(CLOCK_COMPARE_DIR)/clock_compare.rpt

# FLOOD WINDOW
# Sign-off's power and drop are taken over the [power] window of each level's configuration. The
# workload runs on the RTL with a probe bound into the top, which must see every pipe's descriptor
# valid high at every edge of the window, after the pipeline has filled and before the drain.
.PHONY: flood-window flood-window-bad
FLOOD_DIR := $(TEST_DIR)/flood_window

# $(1) folder, $(2) from_ns, $(3) to_ns
define flood_run
	@mkdir -p $(1)
	@printf '%s\n' "-f $(TEST_DIR)/cells/cells.f" "-f tb/irl_tb.f" scripts/flood_window_probe.sv > $(1)/files.f
	@$(call test_sim,$(1)/files.f,irl_tb) +test=workload +window_from_ns=$(2) +window_to_ns=$(3) > $(1)/sim.log 2>&1 || { \
		tail -n 5 $(1)/sim.log; exit 1; }
endef

flood-window: $(TEST_DIR)/cells/cells.f
	@for level in $(PIPE) $(TOP); do python3 scripts/flood_window.py --window signoff/$$level.toml > /dev/null || exit 1; done
	$(call flood_run,$(FLOOD_DIR)/$(PIPE),$(word 1,$(shell python3 scripts/flood_window.py --window signoff/$(PIPE).toml)),$(word 2,$(shell python3 scripts/flood_window.py --window signoff/$(PIPE).toml)))
	@python3 scripts/flood_window.py --log $(FLOOD_DIR)/$(PIPE)/sim.log $(shell python3 scripts/flood_window.py --window signoff/$(PIPE).toml | awk '{print "--from-ns", $$1, "--to-ns", $$2}')
	$(call flood_run,$(FLOOD_DIR)/$(TOP),$(word 1,$(shell python3 scripts/flood_window.py --window signoff/$(TOP).toml)),$(word 2,$(shell python3 scripts/flood_window.py --window signoff/$(TOP).toml)))
	@python3 scripts/flood_window.py --log $(FLOOD_DIR)/$(TOP)/sim.log $(shell python3 scripts/flood_window.py --window signoff/$(TOP).toml | awk '{print "--from-ns", $$1, "--to-ns", $$2}')

# The window runs on by 100 ns into the drain, past the last sending edge. The target passes only
# when the check names the edges with a descriptor valid low.
FLOOD_BAD_FROM := $(word 1,$(shell python3 scripts/flood_window.py --window signoff/$(PIPE).toml 2>/dev/null))
FLOOD_BAD_TO := $(shell python3 scripts/flood_window.py --window signoff/$(PIPE).toml 2>/dev/null | awk '{print $$2 + 100}')

flood-window-bad: $(TEST_DIR)/cells/cells.f
	$(call flood_run,$(FLOOD_DIR)/bad,$(FLOOD_BAD_FROM),$(FLOOD_BAD_TO))
	@if python3 scripts/flood_window.py --log $(FLOOD_DIR)/bad/sim.log --from-ns $(FLOOD_BAD_FROM) --to-ns $(FLOOD_BAD_TO) \
		> $(FLOOD_DIR)/bad/check.log; then echo "a window that reaches into the drain passes"; exit 1; fi
	@grep -q "edges of the window have a descriptor valid low" $(FLOOD_DIR)/bad/check.log || { \
		echo "the check stopped without naming the low edges"; cat $(FLOOD_DIR)/bad/check.log; exit 1; }
	@echo "window into the drain found: $$(grep 'descriptor valid low' $(FLOOD_DIR)/bad/check.log | tail -n 1)"

# POWER BY REGISTER GROUP
# The load counts come from the RTL on the workload, with generated probes of every register group and
# the memory probes of scripts/power_sram_probe.sv. The power comes from sign-off's whole run (rest) and
# its run over the flood window (flood), which are read and never rerun here.
POWER_DIR := $(BUILD)/power
POWER_REST_DIR := $(BUILD)/power_rest
POWER_PIPE_REST ?= $(POWER_REST_DIR)/$(PIPE)
POWER_PIPE_FLOOD ?= $(BUILD)/signoff/$(PIPE)
POWER_TOP_REST ?= $(POWER_REST_DIR)/$(TOP)
POWER_TOP_FLOOD ?= $(BUILD)/signoff/$(TOP)
POWER_PIPE_SYNTH ?= $(PIPE_DIR)/synth/$(PIPE).v
POWER_TOP_SYNTH ?= $(TOP_DIR)/synth/$(TOP).v
POWER_FROM_NS ?= 7260
POWER_TO_NS ?= 10570
POWER_TRUNCATE_LINE ?= 90000

.PHONY: power-groups power-groups-bad power-rest

# POWER AT REST
# Sign-off's power over the whole workload, with no window: each level's configuration without its
# from_ns and to_ns, run for the power item alone. The top takes each partition at the partition's
# own rest figure, since it would otherwise draw the recorded figure, which is the flood's.
# $(1) level, $(2) extra arguments of the configuration script
define power_rest_run
	@python3 scripts/rest_config.py signoff/$(1).toml $(POWER_REST_DIR)/$(1)_rest.toml $(2)
	@signoff run $(POWER_REST_DIR)/$(1)_rest.toml --only power --out $(POWER_REST_DIR)/$(1) -j $(SIGNOFF_JOBS) \
		> $(POWER_REST_DIR)/$(1).log 2>&1 || { tail -n 20 $(POWER_REST_DIR)/$(1).log; exit 1; }
	@grep '^figures:' $(POWER_REST_DIR)/$(1).log | cut -c 1-100
endef

power-rest:
	@mkdir -p $(POWER_REST_DIR)
	$(call power_rest_run,$(PIPE),)
	$(call power_rest_run,$(TOP),--macro $(PIPE)=$(POWER_REST_DIR)/$(PIPE)/report.json)

power_tables = python3 scripts/power_groups.py tables --level $(1) --netlist $(2) --synth $(3) --rest $(4) \
	--flood $(5) --counts $(POWER_DIR)/sim.log --limits signoff/$(6).limits.toml --output $(7)

power-groups: $(TEST_DIR)/cells/cells.f
	@for file in $(TEST_PIPE_FINAL)/$(PIPE).v $(TEST_TOP_FINAL)/$(TOP).v $(POWER_PIPE_SYNTH) $(POWER_TOP_SYNTH) \
		$(POWER_PIPE_REST)/report.json $(POWER_PIPE_FLOOD)/report.json $(POWER_TOP_REST)/report.json \
		$(POWER_TOP_FLOOD)/report.json; do test -f $$file || { echo "$$file is missing, so the check cannot run"; exit 1; }; done
	@mkdir -p $(POWER_DIR)
	@python3 scripts/power_groups.py probe --pipe-netlist $(TEST_PIPE_FINAL)/$(PIPE).v \
		--top-netlist $(TEST_TOP_FINAL)/$(TOP).v --pipe-signoff $(POWER_PIPE_REST) --top-signoff $(POWER_TOP_REST) \
		--output $(POWER_DIR)/groups_probe.sv
	@{ echo "-f $(TEST_DIR)/cells/cells.f"; echo "-f $(TEST_TB_DIR)/irl_tb.f"; echo $(POWER_DIR)/groups_probe.sv; \
		echo scripts/power_sram_probe.sv; } > $(POWER_DIR)/files.f
	@$(call test_sim,$(POWER_DIR)/files.f,irl_tb) +test=workload +power_from_ns=$(POWER_FROM_NS) \
		+power_to_ns=$(POWER_TO_NS) > $(POWER_DIR)/sim.log 2>&1 || { tail -n 12 $(POWER_DIR)/sim.log; exit 1; }
	@grep -q "^BENCH PASS" $(POWER_DIR)/sim.log || { echo "the workload did not pass"; tail -n 12 $(POWER_DIR)/sim.log; exit 1; }
	@$(call power_tables,pipe,$(TEST_PIPE_FINAL)/$(PIPE).v,$(POWER_PIPE_SYNTH),$(POWER_PIPE_REST),$(POWER_PIPE_FLOOD),$(PIPE),$(POWER_DIR)/$(PIPE).rst)
	@$(call power_tables,top,$(TEST_TOP_FINAL)/$(TOP).v,$(POWER_TOP_SYNTH),$(POWER_TOP_REST),$(POWER_TOP_FLOOD),$(TOP),$(POWER_DIR)/$(TOP).rst)

# The partition's whole-run table cut off inside a row.
power-groups-bad:
	$(call test_input,$(POWER_DIR)/sim.log)
	$(call test_input,$(POWER_PIPE_REST)/power/instances.tsv)
	@rm -rf $(POWER_DIR)/bad && mkdir -p $(POWER_DIR)/bad/rest/power
	@cp $(POWER_PIPE_REST)/report.json $(POWER_DIR)/bad/rest/
	@cp $(POWER_PIPE_REST)/power/power.tcl $(POWER_PIPE_REST)/power/clocks.log $(POWER_PIPE_REST)/power/*.lib \
		$(POWER_DIR)/bad/rest/power/
	@head -n $(POWER_TRUNCATE_LINE) $(POWER_PIPE_REST)/power/instances.tsv > $(POWER_DIR)/bad/rest/power/instances.tsv
	@sed -n '$(shell expr $(POWER_TRUNCATE_LINE) + 1)p' $(POWER_PIPE_REST)/power/instances.tsv | cut -f 1-3 \
		>> $(POWER_DIR)/bad/rest/power/instances.tsv
	@if $(call power_tables,pipe,$(TEST_PIPE_FINAL)/$(PIPE).v,$(POWER_PIPE_SYNTH),$(POWER_DIR)/bad/rest,$(POWER_DIR)/bad/rest,$(PIPE),$(POWER_DIR)/bad/$(PIPE).rst) \
		> $(POWER_DIR)/bad/tables.log 2>&1; then echo "the power tables pass a cut-off instances.tsv"; exit 1; fi
	@grep -q "instances.tsv:$(shell expr $(POWER_TRUNCATE_LINE) + 1): unparsed line" $(POWER_DIR)/bad/tables.log || { \
		echo "the power tables failed without naming the cut-off line"; cat $(POWER_DIR)/bad/tables.log; exit 1; }
	@echo "cut-off table rejected: $$(cat $(POWER_DIR)/bad/tables.log)"

# CLOCK GATES IN THE CHAIN TRACER
# Two copies of the partition DEF: one clock gate with its test enable cut from scan_en, and one
# turned into an AND gate. The target passes only when the tracer refuses each for its own reason.
.PHONY: chain-gate-bad
CHAIN_GATE_BAD_DIR := $(TEST_DIR)/chain_gate_bad

chain-gate-bad:
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).def)
	@mkdir -p $(CHAIN_GATE_BAD_DIR)
	@gate=$$(awk '$$1 == "-" && $$3 ~ /^ICG/ { print $$2; exit }' $(TEST_PIPE_FINAL)/$(PIPE).def); \
	test -n "$$gate" || { echo "the partition DEF holds no clock gate, so no copy can be made"; exit 1; }; \
	sed "s/( $$gate SE )//" $(TEST_PIPE_FINAL)/$(PIPE).def > $(CHAIN_GATE_BAD_DIR)/enable.def; \
	sed "s/^\( *- $$gate \)ICG[A-Za-z0-9_]*/\1AND2x2_ASAP7_75t_R/" $(TEST_PIPE_FINAL)/$(PIPE).def > $(CHAIN_GATE_BAD_DIR)/and.def; \
	for copy in enable and; do \
		if cmp -s $(TEST_PIPE_FINAL)/$(PIPE).def $(CHAIN_GATE_BAD_DIR)/$$copy.def; then echo "the $$copy copy is unchanged"; exit 1; fi; \
		if python3 scripts/scan_chains.py --level $(PIPE) --def $(CHAIN_GATE_BAD_DIR)/$$copy.def \
			--order $(CHAIN_GATE_BAD_DIR)/$$copy.chains --include $(CHAIN_GATE_BAD_DIR)/$$copy.svh \
			> $(CHAIN_GATE_BAD_DIR)/$$copy.log 2>&1; then echo "the tracer passes the $$copy copy"; exit 1; fi; \
	done; \
	grep -q "has a test enable that is not scan_en" $(CHAIN_GATE_BAD_DIR)/enable.log || { \
		echo "the tracer failed the enable copy for another reason"; tail -n 3 $(CHAIN_GATE_BAD_DIR)/enable.log; exit 1; }; \
	grep -q "passes AND2x2_ASAP7_75t_R $$gate" $(CHAIN_GATE_BAD_DIR)/and.log || { \
		echo "the tracer failed the AND copy for another reason"; tail -n 3 $(CHAIN_GATE_BAD_DIR)/and.log; exit 1; }; \
	echo "chain tracer: $$gate refused with its test enable cut and as an AND gate"

# SCAN INPUT CONES
# The top's final netlist with every partition copy linked to the partition's final netlist, as in
# flat timing. Through buffers, inverters and lockup latches, every scan input must reach only SI pins
# of scan flops whose SE comes from scan_en at even polarity. The setup false path from scan_in in
# func, capture and mbist relies on this, because case analysis on scan_en leaves the path into a
# lockup latch's D pin.
.PHONY: scan-input-cone scan-input-cone-bad
SCAN_CONE_DIR := $(TEST_DIR)/scan_cone
SCAN_CONE_TOP_NETLIST ?= $(TEST_TOP_FINAL)/$(TOP).v
SCAN_CONE_PIPE_NETLIST ?= $(TOP_PARTITION_FINAL)/$(PIPE).v
SCAN_CONE_LIBERTY = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2[12]*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
SCAN_CONE_LEF = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
SCAN_CONE_INPUTS := 68 # one first flop a chain
SCAN_CONE_PARTITIONS := 8

# $(1) top netlist, $(2) partition netlist, $(3) report
scan_cone_check = python3 scripts/scan_input_cone.py --top $(TOP) --netlist $(1) --netlist $(2) \
	$(foreach file,$(SCAN_CONE_LIBERTY),--liberty $(file)) $(foreach file,$(SCAN_CONE_LEF),--lef $(file)) \
	--scan-inputs $(SCAN_CONE_INPUTS) --flops $(SCAN_CONE_INPUTS) --partitions $(SCAN_CONE_PARTITIONS) --report $(3)

scan-input-cone:
	$(call test_input,$(SCAN_CONE_TOP_NETLIST))
	$(call test_input,$(SCAN_CONE_PIPE_NETLIST))
	@mkdir -p $(SCAN_CONE_DIR)
	@$(call scan_cone_check,$(SCAN_CONE_TOP_NETLIST),$(SCAN_CONE_PIPE_NETLIST),$(SCAN_CONE_DIR)/$(TOP).rpt)

# Three copies, each with one fault. In the partition, the port buffer of scan_in[0] also drives a
# functional D pin, so each of the eight copies must fail there. In the top, the port buffer of
# scan_in[66] drives a functional D pin, and the first flop after scan_in[65] has its SE on a tie-low
# cell. The target passes only when the check names each fault.
SCAN_CONE_BAD_DIR := $(SCAN_CONE_DIR)/bad

scan-input-cone-bad:
	$(call test_input,$(SCAN_CONE_TOP_NETLIST))
	$(call test_input,$(SCAN_CONE_PIPE_NETLIST))
	@rm -rf $(SCAN_CONE_BAD_DIR) && mkdir -p $(SCAN_CONE_BAD_DIR)
	@python3 scripts/scan_cone_fault.py $(SCAN_CONE_PIPE_NETLIST) $(SCAN_CONE_BAD_DIR)/pipe_data/$(PIPE).v \
		--module $(PIPE) --port 'scan_in[0]' --functional > $(SCAN_CONE_BAD_DIR)/pipe_data.flop
	@python3 scripts/scan_cone_fault.py $(SCAN_CONE_TOP_NETLIST) $(SCAN_CONE_BAD_DIR)/top_data/$(TOP).v \
		--module $(TOP) --port 'scan_in[66]' --functional > $(SCAN_CONE_BAD_DIR)/top_data.flop
	@python3 scripts/scan_cone_fault.py $(SCAN_CONE_TOP_NETLIST) $(SCAN_CONE_BAD_DIR)/top_tie/$(TOP).v \
		--module $(TOP) --port 'scan_in[65]' --tie > $(SCAN_CONE_BAD_DIR)/top_tie.flop
	@if $(call scan_cone_check,$(SCAN_CONE_TOP_NETLIST),$(SCAN_CONE_BAD_DIR)/pipe_data/$(PIPE).v,$(SCAN_CONE_BAD_DIR)/pipe_data.rpt) \
		> $(SCAN_CONE_BAD_DIR)/pipe_data.log 2>&1; then echo "the scan input cone check passes $(SCAN_CONE_BAD_DIR)/pipe_data"; exit 1; fi
	@if $(call scan_cone_check,$(SCAN_CONE_BAD_DIR)/top_data/$(TOP).v,$(SCAN_CONE_PIPE_NETLIST),$(SCAN_CONE_BAD_DIR)/top_data.rpt) \
		> $(SCAN_CONE_BAD_DIR)/top_data.log 2>&1; then echo "the scan input cone check passes $(SCAN_CONE_BAD_DIR)/top_data"; exit 1; fi
	@if $(call scan_cone_check,$(SCAN_CONE_BAD_DIR)/top_tie/$(TOP).v,$(SCAN_CONE_PIPE_NETLIST),$(SCAN_CONE_BAD_DIR)/top_tie.rpt) \
		> $(SCAN_CONE_BAD_DIR)/top_tie.log 2>&1; then echo "the scan input cone check passes $(SCAN_CONE_BAD_DIR)/top_tie"; exit 1; fi
	@flop=$$(cat $(SCAN_CONE_BAD_DIR)/pipe_data.flop); \
	found=$$(grep -F "/$$flop/D (" $(SCAN_CONE_BAD_DIR)/pipe_data.log | grep -c "^scan_input_cone: FAIL scan_in\[[0-9]*\]: u_pipe[0-7]/.* is a functional D pin$$"); \
	test "$$found" -eq $(SCAN_CONE_PARTITIONS) || { \
		echo "the check named $$flop/D in $$found partition copies, not $(SCAN_CONE_PARTITIONS)"; tail -n 3 $(SCAN_CONE_BAD_DIR)/pipe_data.log; exit 1; }; \
	echo "functional D pin in the partition refused in $$found copies: $$(grep -F "/$$flop/D (" $(SCAN_CONE_BAD_DIR)/pipe_data.log | head -n 1)"
	@flop=$$(cat $(SCAN_CONE_BAD_DIR)/top_data.flop); \
	grep -F ": $$flop/D (" $(SCAN_CONE_BAD_DIR)/top_data.log | grep -q "^scan_input_cone: FAIL scan_in\[66\]: .* is a functional D pin$$" || { \
		echo "the check failed the top's copy without naming $$flop/D"; tail -n 3 $(SCAN_CONE_BAD_DIR)/top_data.log; exit 1; }; \
	echo "functional D pin in the top refused: $$(grep -F ": $$flop/D (" $(SCAN_CONE_BAD_DIR)/top_data.log)"
	@flop=$$(cat $(SCAN_CONE_BAD_DIR)/top_tie.flop); \
	grep -F " $$flop/SI (" $(SCAN_CONE_BAD_DIR)/top_tie.log | grep -q "^scan_input_cone: FAIL scan_in\[65\]: .* its scan enable is tied by " || { \
		echo "the check failed the tied copy without naming $$flop"; tail -n 3 $(SCAN_CONE_BAD_DIR)/top_tie.log; exit 1; }; \
	echo "tied scan enable refused: $$(grep -F " $$flop/SI (" $(SCAN_CONE_BAD_DIR)/top_tie.log)"
