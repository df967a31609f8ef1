# PRODUCTION TEST
# The targets read the layout's netlists and DEFs but never rebuild them, since a stale input hash
# would start the whole flow. A missing file fails the target instead. TEST_PIPE_FINAL and
# TEST_TOP_FINAL can point at another stage, for example build/irl_top/place before the top is routed.
TEST_DIR := $(BUILD)/test
TEST_PIPE_FINAL ?= $(PIPE_FINAL)
TEST_TOP_FINAL ?= $(TOP_FINAL)
TEST_SEED ?= 1
TEST_CPUS ?= 0-$(shell expr $(THREADS) - 1)

.PHONY: test-netlists chain-order scan-shift-pipe scan-shift-top scan-shift-bad reset-rtl reset-pipe reset-top \
	reset-bad scan-gate-bad mbist-netlist test-cells tap-mbist

test-netlists: chain-order scan-shift-pipe scan-shift-top scan-shift-bad reset-rtl reset-pipe reset-top reset-bad \
	scan-gate-bad mbist-netlist tap-mbist

# The simulator takes every thread it finds, so it is held to the CPUs of THREADS.
test_sim = taskset -c $(TEST_CPUS) $(call sim_command,$(1),$(2),$(TEST_SEED))

# $(1) file that must exist
test_input = @test -f $(1) || { echo "$(1) is missing, so the check cannot run"; exit 1; }

# CELL MODELS
# The kit's RVT models, and the LVT and SLVT cells as wrappers of them, with no delays.
KIT_CELLS_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
KIT_CELLS = $(sort $(wildcard $(KIT_CELLS_DIR)/asap7sc7p5t_*_RVT_*.v)) $(KIT_CELLS_DIR)/empty.v
MEMORY_MODELS := tb/models/fakeram7_64x28.sv tb/models/fakeregfile_128x64.sv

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

reset-rtl:
	$(call reset_files,$(TEST_DIR)/reset_rtl,rtl/irl_pkg.sv -y rtl -y tb/models +libext+.sv,)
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
# loses the RTL folder, so that no module can come from there.
MBIST_RUNS := mbist mbist_fault mbist_abort
MBIST_PLUSARGS_mbist := +test=mbist
MBIST_PLUSARGS_mbist_fault := +test=mbist_fault +mbist_stuck=u_pipe5.u_destination_table.u_profile_sram \
	+word_fault=u_pipe0.g_row_3.u_sketch_row +word_fault_address=37 +word_fault_bit=19 +word_fault_value=0
MBIST_PLUSARGS_mbist_abort := +test=mbist_abort

mbist-netlist: $(addprefix mbist-netlist-,$(MBIST_RUNS))

.PHONY: $(addprefix mbist-netlist-,$(MBIST_RUNS))
$(addprefix mbist-netlist-,$(MBIST_RUNS)): mbist-netlist-%: $(TEST_DIR)/cells/cells.f
	$(call test_input,$(TEST_PIPE_FINAL)/$(PIPE).v)
	$(call test_input,$(TEST_TOP_FINAL)/$(TOP).v)
	@mkdir -p $(TEST_DIR)/mbist
	@{ echo "-f $(TEST_DIR)/cells/cells.f"; echo $(TEST_PIPE_FINAL)/$(PIPE).v; echo $(TEST_TOP_FINAL)/$(TOP).v; \
		grep -v -e '^rtl/' -e '^-y' -e '^+libext' tb/irl_tb.f; } > $(TEST_DIR)/mbist/$*.f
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

# $(1) folder, $(2) files read ahead of the RTL folder
define age_files
	@mkdir -p $(1)
	@{ echo rtl/irl_pkg.sv; for file in $(2); do echo $$file; done; echo "-y rtl"; echo "-y tb/models"; \
		echo "+libext+.sv"; echo tb/unit/irl_bucket_age_tb.sv; } > $(1)/files.f
endef

# $(1) folder
age_run = $(call test_sim,$(1)/files.f,irl_bucket_age_tb) > $(1)/sim.log 2>&1

age-unit:
	$(call age_files,$(TEST_DIR)/age_unit,)
	@$(call age_run,$(TEST_DIR)/age_unit) && grep -q "^age check: [0-9]* cases passed" $(TEST_DIR)/age_unit/sim.log || { \
		grep -h "^wrong: " $(TEST_DIR)/age_unit/sim.log | head -n 12; tail -n 3 $(TEST_DIR)/age_unit/sim.log; exit 1; }
	@grep -h "^age check: " $(TEST_DIR)/age_unit/sim.log

# The copy of the table saturates the age at 2, so ticks alone never make a row full. The target
# passes only when the testbench names the row after three ticks, so that a crash is not taken for a
# catch.
age-bad:
	@mkdir -p $(TEST_DIR)/age_bad
	@sed "s/age_tick && (row_age_q\[row\] != 2'd3)/age_tick \&\& (row_age_q[row] != 2'd2)/" rtl/irl_bucket_table.sv \
		> $(TEST_DIR)/age_bad/irl_bucket_table.sv
	@if cmp -s rtl/irl_bucket_table.sv $(TEST_DIR)/age_bad/irl_bucket_table.sv; then \
		echo "the age increment was not found in rtl/irl_bucket_table.sv, so the copy is not broken"; exit 1; fi
	$(call age_files,$(TEST_DIR)/age_bad,$(TEST_DIR)/age_bad/irl_bucket_table.sv)
	@if $(call age_run,$(TEST_DIR)/age_bad); then echo "the age check passes a table whose rows never age to full"; exit 1; fi
	@grep -q "^age check: FAILED, [0-9]* of [0-9]* cases wrong" $(TEST_DIR)/age_bad/sim.log \
		&& grep -q "^wrong: three ticks, " $(TEST_DIR)/age_bad/sim.log || { \
		echo "the age check stopped without finding the row after three ticks"; tail -n 12 $(TEST_DIR)/age_bad/sim.log; exit 1; }
	@echo "broken age increment found: $$(grep '^wrong: three ticks, ' $(TEST_DIR)/age_bad/sim.log)"

# PORT-REGISTER SKEW ACROSS THE LEVELS
# From the flat timing run's clock reports, one a corner (make top-flat writes them). The fixture's
# chip port set has one register 55 ps from the mean, against a limit of 41.6 ps.
.PHONY: port-skew port-skew-bad
PORT_SKEW_REPORTS = $(foreach corner,SS FF,$(TOP_DIR)/flat/flat_$(corner)_clocks.rpt)

port-skew:
	$(call test_input,$(TOP_DIR)/flat/flat_SS_clocks.rpt)
	$(call test_input,$(TOP_DIR)/flat/flat_FF_clocks.rpt)
	python3 scripts/check_port_skew.py $(PORT_SKEW_REPORTS)

port-skew-bad:
	@mkdir -p $(TEST_DIR)
	@if python3 scripts/check_port_skew.py tests/cases/port_skew_bad.rpt > $(TEST_DIR)/port_skew_bad.log 2>&1; then \
		echo "tests/cases/port_skew_bad.rpt passes the port-register skew check"; exit 1; fi
	@grep -q "chip_ports: .* FAIL" $(TEST_DIR)/port_skew_bad.log || { \
		echo "the port-register skew check failed without naming the chip port set"; cat $(TEST_DIR)/port_skew_bad.log; exit 1; }
	@echo "the port-register skew check rejects tests/cases/port_skew_bad.rpt: $$(grep 'chip_ports' $(TEST_DIR)/port_skew_bad.log)"

# TOP FLOORPLAN RULES
# Channels, edge strips, partition order and orientation, pin sides, layers and chains of the placed
# top. The bad copy moves u_pipe0 2 um north, which widens its channel to 9.8 um.
.PHONY: floorplan-check-top floorplan-bad-top
TOP_PLACED_DEF := $(TOP_DIR)/placed.def

floorplan-check-top:
	$(call test_input,$(TOP_PLACED_DEF))
	$(call test_input,$(TOP_PARTITION_DIR)/$(PIPE).lef)
	python3 scripts/check_floorplan.py $(TOP) $(TOP_PLACED_DEF) --stitched --lef $(TOP_PARTITION_DIR)/$(PIPE).lef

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

# MBIST THROUGH THE TAP PINS
# The final netlists of both levels driven from the die's TAP pins alone: instruction codes, register
# lengths, March C- order, run length, abort, core reset and the fail map of every memory. The script
# also runs a copy of the top netlist with two fail flags crossed, which must fail.
tap-mbist: $(PIPE_FINAL)/$(PIPE).v $(TOP_FINAL)/$(TOP).v
	@scripts/tap_mbist_check.sh $(TEST_DIR)/tap_mbist $(PIPE_FINAL)/$(PIPE).v $(TOP_FINAL)/$(TOP).v
