# Synthesis and layout results depend on the thread count, so it is pinned and is part of every
# stage's input hash. The records in runs/ were made at 8.
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build

include tools/tools.mk

export THREADS PLATFORM_DIR
export FLOW_DIR := flow

.DEFAULT_GOAL := all
.PHONY: all agg-synth pipe synth floorplan place cts route eco finish final-timing gds abstract views reports placed_def equiv pictures \
	signoff-pipe clean-pipe FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage reruns only when the hash of its inputs changes. The stamp is rewritten only then, so
# its date moves with the content and make compares nothing else. $(1) stamp, $(2) files, $(3) words.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3) threads $(THREADS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

# PARTITION SOURCES
PIPE := irl_pipe
PIPE_DIR := $(BUILD)/$(PIPE)
# The package and the top are read; the other modules are found by name in the RTL folder, every
# file of which counts for the hash.
PIPE_RTL ?= rtl/irl_pkg.sv rtl/irl_pipe.sv
PIPE_RTL_DIR ?= rtl
PIPE_RTL_ALL = $(sort $(PIPE_RTL) $(wildcard $(PIPE_RTL_DIR)/*.sv))
PIPE_SDC ?= sdc/$(PIPE)/func.sdc
# Every mode file sources the common one, so all of them count for the layout stages' hashes.
PIPE_SDC_ALL = $(sort $(PIPE_SDC) $(wildcard sdc/$(PIPE)/*.sdc))
PIPE_MODES ?= func capture mbist
PIPE_MODE_SDC = sdc/$(PIPE)/$(1).sdc
PIPE_CORNERS := SS TT FF
PIPE_FLOW := flow/platform.tcl flow/common.tcl flow/spares.tcl flow/$(PIPE)/settings.tcl flow/$(PIPE)/pins.txt

pipe: synth equiv floorplan place cts route eco finish final-timing gds reports abstract placed_def

# SYNTHESIS
synth: $(PIPE_DIR)/synth/$(PIPE).v

# Enables of the RTL become clock gates of at least 8 and at most 32 register bits.
PIPE_CLOCK_GATE := ICGx2_ASAP7_75t_R
PIPE_CLOCK_GATE_BITS := 8
PIPE_CLOCK_GATE_MAX_BITS := 32

$(eval $(call content_stamp,$(PIPE_DIR)/synth/inputs.sha256,$(PIPE_RTL_ALL) tools/synth.tcl $(PIPE_SDC),$(SYNTH_VERSION) \
	gate $(PIPE_CLOCK_GATE) $(PIPE_CLOCK_GATE_BITS) $(PIPE_CLOCK_GATE_MAX_BITS)))

$(PIPE_DIR)/synth/$(PIPE).v: $(PIPE_DIR)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_TOP=$(PIPE) SYNTH_DIR=$(@D) SYNTH_SDC=$(PIPE_SDC) SYNTH_SOURCES="$(PIPE_RTL)" SYNTH_LIBRARY_DIR=$(PIPE_RTL_DIR) SYNTH_LIBS="$(SYNTH_LIBS)" \
		SYNTH_CLOCK_GATE=$(PIPE_CLOCK_GATE) SYNTH_CLOCK_GATE_BITS=$(PIPE_CLOCK_GATE_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(PIPE_CLOCK_GATE_MAX_BITS) \
		$(synth_command) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/flavors.rpt

# AGGREGATE UNIT ALONE
# The aggregate loop synthesized at SS and 833 ps without the top around it, as the review asked.
AGG_DIR := $(BUILD)/irl_agg

agg-synth: $(AGG_DIR)/synth/irl_agg.v

$(eval $(call content_stamp,$(AGG_DIR)/synth/inputs.sha256,rtl/irl_pkg.sv rtl/irl_agg.sv tools/synth.tcl sdc/irl_agg/unit.sdc,$(SYNTH_VERSION)))

$(AGG_DIR)/synth/irl_agg.v: $(AGG_DIR)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_TOP=irl_agg SYNTH_DIR=$(@D) SYNTH_SDC=sdc/irl_agg/unit.sdc SYNTH_SOURCES="rtl/irl_pkg.sv rtl/irl_agg.sv" \
		SYNTH_LIBS="$(SYNTH_LIBS)" $(synth_command) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/results.rpt

# FLOORPLAN, POWER GRID AND SCAN SWAP
floorplan: $(PIPE_DIR)/floorplan/$(PIPE).odb

$(eval $(call content_stamp,$(PIPE_DIR)/floorplan/inputs.sha256,$(PIPE_DIR)/synth/$(PIPE).v $(PIPE_SDC_ALL) $(PIPE_FLOW) \
	flow/$(PIPE)/floorplan.tcl flow/$(PIPE)/pdn.tcl flow/$(PIPE)/scan_swap.tcl,$(PNR_VERSION)))

$(PIPE_DIR)/floorplan/$(PIPE).odb: $(PIPE_DIR)/floorplan/inputs.sha256
	STAGE_DIR=$(@D) NETLIST=$(PIPE_DIR)/synth/$(PIPE).v SDC_FILE=$(PIPE_SDC) \
		$(call pnr_command,flow/$(PIPE)/floorplan.tcl,$(@D)/floorplan.log) > /dev/null

# PLACEMENT AND SCAN STITCH
place: $(PIPE_DIR)/place/$(PIPE).odb

$(eval $(call content_stamp,$(PIPE_DIR)/place/inputs.sha256,$(PIPE_DIR)/floorplan/$(PIPE).odb $(PIPE_SDC_ALL) $(PIPE_FLOW) \
	flow/$(PIPE)/place.tcl flow/$(PIPE)/scan_stitch.tcl,$(PNR_VERSION)))

$(PIPE_DIR)/place/$(PIPE).odb: $(PIPE_DIR)/place/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(PIPE_DIR)/floorplan/$(PIPE).odb SDC_FILE=$(PIPE_SDC) \
		$(call pnr_command,flow/$(PIPE)/place.tcl,$(@D)/place.log) > /dev/null

placed_def: $(PIPE_DIR)/placed.def

$(PIPE_DIR)/placed.def: $(PIPE_DIR)/place/$(PIPE).odb
	cp $(PIPE_DIR)/place/$(PIPE).def $@

# CLOCK TREE AND HOLD REPAIR
cts: $(PIPE_DIR)/cts/$(PIPE).odb

$(eval $(call content_stamp,$(PIPE_DIR)/cts/inputs.sha256,$(PIPE_DIR)/place/$(PIPE).odb $(PIPE_SDC_ALL) $(PIPE_FLOW) \
	flow/$(PIPE)/cts.tcl,$(PNR_VERSION)))

$(PIPE_DIR)/cts/$(PIPE).odb: $(PIPE_DIR)/cts/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(PIPE_DIR)/place/$(PIPE).odb SDC_FILE=$(PIPE_SDC) \
		$(call pnr_command,flow/$(PIPE)/cts.tcl,$(@D)/cts.log) > /dev/null

# EXTRACTION
# OpenROAD extracts the DEF with the platform's via resistances, as sign-off does. The router's own
# extraction of the same layout and rules put clock arrivals up to 22 ps away from sign-off's, and a
# top that it passed missed hold at sign-off (run record "Flow timing against sign-off"). $(1) DEF, $(2) SPEF,
# $(3) further settings.
EXTRACT_VERSION := $(shell openroad -version 2>/dev/null | head -n 1)
extract_command = DEF=$(1) SPEF=$(2) $(3) openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl \
	> $(2:.spef=_extract.log) 2>&1 || { tail -n 5 $(2:.spef=_extract.log); exit 1; }

# ROUTE
# Repair on global routes, then the detailed route.
route: $(PIPE_DIR)/route/$(PIPE).odb

$(eval $(call content_stamp,$(PIPE_DIR)/route/inputs.sha256,$(PIPE_DIR)/cts/$(PIPE).odb $(PIPE_SDC_ALL) $(PIPE_FLOW) \
	flow/$(PIPE)/route.tcl,$(PNR_VERSION)))

$(PIPE_DIR)/route/$(PIPE).odb: $(PIPE_DIR)/route/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(PIPE_DIR)/cts/$(PIPE).odb SDC_FILE=$(PIPE_SDC) \
		$(call pnr_command,flow/$(PIPE)/route.tcl,$(@D)/route.log) > /dev/null
	@grep -h "^route:" $(@D)/route.log

$(PIPE_DIR)/route/$(PIPE).def: $(PIPE_DIR)/route/$(PIPE).odb

$(eval $(call content_stamp,$(PIPE_DIR)/route/extract.sha256,$(PIPE_DIR)/route/$(PIPE).def $(PIPE_FLOW) \
	flow/extract.tcl,$(EXTRACT_VERSION)))

$(PIPE_DIR)/route/extracted.spef: $(PIPE_DIR)/route/extract.sha256
	$(call extract_command,$(PIPE_DIR)/route/$(PIPE).def,$@)

# ECO ON THE ROUTED DATABASE
# Repairs what the extracted timing still misses and routes the touched nets again. A database that
# meets its margins passes through unchanged.
eco: $(PIPE_DIR)/eco/$(PIPE).odb

$(eval $(call content_stamp,$(PIPE_DIR)/eco/inputs.sha256,$(PIPE_DIR)/route/$(PIPE).odb $(PIPE_DIR)/route/extracted.spef \
	$(PIPE_SDC_ALL) $(PIPE_FLOW) flow/$(PIPE)/eco.tcl,$(PNR_VERSION)))

$(PIPE_DIR)/eco/$(PIPE).odb: $(PIPE_DIR)/eco/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(PIPE_DIR)/route/$(PIPE).odb ROUTED_SPEF=$(PIPE_DIR)/route/extracted.spef SDC_FILE=$(PIPE_SDC) \
		$(call pnr_command,flow/$(PIPE)/eco.tcl,$(@D)/eco.log) > /dev/null
	@grep -h "^eco:" $(@D)/eco.log

# FILL AND FINAL VIEWS
PIPE_FINAL := $(PIPE_DIR)/final

finish: $(PIPE_FINAL)/$(PIPE).odb

$(eval $(call content_stamp,$(PIPE_FINAL)/inputs.sha256,$(PIPE_DIR)/eco/$(PIPE).odb $(PIPE_SDC_ALL) $(PIPE_FLOW) \
	flow/$(PIPE)/finish.tcl,$(PNR_VERSION)))

$(PIPE_FINAL)/$(PIPE).odb: $(PIPE_FINAL)/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(PIPE_DIR)/eco/$(PIPE).odb SDC_FILE=$(PIPE_SDC) \
		$(call pnr_command,flow/$(PIPE)/finish.tcl,$(@D)/finish.log) > /dev/null
	@grep -h "^finish:" $(@D)/finish.log

$(PIPE_FINAL)/$(PIPE).def $(PIPE_FINAL)/$(PIPE).v: $(PIPE_FINAL)/$(PIPE).odb

$(eval $(call content_stamp,$(PIPE_FINAL)/extract.sha256,$(PIPE_FINAL)/$(PIPE).def $(PIPE_FLOW) flow/extract.tcl,$(EXTRACT_VERSION)))

$(PIPE_FINAL)/$(PIPE).spef: $(PIPE_FINAL)/extract.sha256
	$(call extract_command,$(PIPE_FINAL)/$(PIPE).def,$@)

# FINAL TIMING
# One session a corner on the final extraction, as sign-off times the layout.
final-timing: $(foreach corner,SS FF,$(PIPE_FINAL)/timing_$(corner).rpt)

$(foreach corner,SS FF,$(eval $(call content_stamp,$(PIPE_FINAL)/timing_$(corner).sha256,$(PIPE_FINAL)/$(PIPE).odb \
	$(PIPE_FINAL)/$(PIPE).spef $(PIPE_SDC) $(PIPE_FLOW) flow/final_timing.tcl,$(PNR_VERSION))))

$(PIPE_FINAL)/timing_%.rpt: $(PIPE_FINAL)/timing_%.sha256
	LEVEL=$(PIPE) CORNERS=$* START_DB=$(PIPE_FINAL)/$(PIPE).odb SPEF=$(PIPE_FINAL)/$(PIPE).spef SDC_FILE=$(PIPE_SDC) \
		REPORT_DIR=$(@D) $(call pnr_command,flow/final_timing.tcl,$(@:.rpt=.log)) > /dev/null
	@cat $@

# GDS
# KLayout streams the DEF with the platform's layer map and puts in the cells' own layouts.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds: $(PIPE_FINAL)/$(PIPE).gds

$(PIPE_FINAL)/$(PIPE).gds: $(PIPE_FINAL)/$(PIPE).def flow/$(PIPE)/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ TOP=$(PIPE) $(KLAYOUT_PYTHON) flow/$(PIPE)/merge_gds.py \
		> $(@D)/merge_gds.log 2>&1 || { tail -n 5 $(@D)/merge_gds.log; exit 1; }
	@tail -n 1 $(@D)/merge_gds.log

# TIMING BY MODE
# One session a mode, since the modes differ in case analysis. $(1) stage, $(2) mode.
define mode_report
$(eval $(call content_stamp,$(PIPE_DIR)/reports/$(1)_$(2).sha256,$(PIPE_DIR)/$(1)/$(PIPE).odb $(call PIPE_MODE_SDC,$(2)) $(PIPE_FLOW) flow/$(PIPE)/report.tcl,$(PNR_VERSION)))
$(PIPE_DIR)/reports/$(1)_$(2).rpt: $(PIPE_DIR)/reports/$(1)_$(2).sha256
	START_DB=$(PIPE_DIR)/$(1)/$(PIPE).odb SDC_FILE=$(call PIPE_MODE_SDC,$(2)) REPORT=$$@ STAGE=$(1) \
		$$(call pnr_command,flow/$(PIPE)/report.tcl,$$@.log) > /dev/null
	@grep -h "^setup\|^hold" $$@ | sed 's/^/$(1) $(2): /'
endef
$(foreach stage,place cts,$(foreach mode,$(PIPE_MODES),$(eval $(call mode_report,$(stage),$(mode)))))

reports: $(foreach stage,place cts,$(foreach mode,$(PIPE_MODES),$(PIPE_DIR)/reports/$(stage)_$(mode).rpt))

# PARTITION VIEWS
# From the routed and filled partition, each corner in its own session. The constraints drop their
# driving cells when the views are written, so that the clock port's driver is not counted into
# every arc.
abstract views: $(PIPE_DIR)/abstract/$(PIPE).lef $(foreach corner,$(PIPE_CORNERS),$(PIPE_DIR)/abstract/$(PIPE)_$(corner).lib) \
	$(foreach corner,SS FF,$(PIPE_DIR)/abstract/$(PIPE)_$(corner)_insertion.txt)

$(eval $(call content_stamp,$(PIPE_DIR)/abstract/inputs.sha256,$(PIPE_FINAL)/$(PIPE).odb $(PIPE_FINAL)/$(PIPE).spef \
	$(PIPE_SDC_ALL) $(PIPE_FLOW) flow/$(PIPE)/abstract.tcl,$(PNR_VERSION)))

$(PIPE_DIR)/abstract/$(PIPE)_%.lib: $(PIPE_DIR)/abstract/inputs.sha256
	START_DB=$(PIPE_FINAL)/$(PIPE).odb SPEF=$(PIPE_FINAL)/$(PIPE).spef SDC_FILE=$(PIPE_SDC) CORNERS=$* VIEW=$@ \
		$(call pnr_command,flow/$(PIPE)/abstract.tcl,$(@:.lib=.log)) > /dev/null

# The typical session also writes the LEF.
$(PIPE_DIR)/abstract/$(PIPE).lef: $(PIPE_DIR)/abstract/$(PIPE)_TT.lib

# CLOCK INSERTION
# The mean clock arrival of the partition's registers at SS and FF, one corner a session. The top
# balances its own registers against these means.
$(eval $(call content_stamp,$(PIPE_DIR)/abstract/insertion.sha256,$(PIPE_FINAL)/$(PIPE).odb $(PIPE_FINAL)/$(PIPE).spef \
	$(PIPE_SDC_ALL) $(PIPE_FLOW) flow/register_arrivals.tcl flow/$(PIPE)/insertion.tcl,$(PNR_VERSION)))

$(PIPE_DIR)/abstract/$(PIPE)_%_insertion.txt: $(PIPE_DIR)/abstract/insertion.sha256
	START_DB=$(PIPE_FINAL)/$(PIPE).odb SPEF=$(PIPE_FINAL)/$(PIPE).spef SDC_FILE=$(PIPE_SDC) CORNERS=$* REPORT=$@ \
		$(call pnr_command,flow/$(PIPE)/insertion.tcl,$(@:.txt=.log)) > /dev/null
	@cat $@

# EQUIVALENCE OF THE SYNTHESIZED NETLIST
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# build folder with its inputs one folder below.
EQUIV_DIR = $(shell mkdir -p $(PIPE_DIR)/equiv && cd $(PIPE_DIR)/equiv && pwd -P)

equiv: $(PIPE_DIR)/equiv/passed

$(eval $(call content_stamp,$(PIPE_DIR)/equiv/inputs.sha256,$(PIPE_DIR)/synth/$(PIPE).v $(PIPE_RTL_ALL) \
	$(EQUIV_JOB_TEMPLATE),$(EQUIV_VERSION)))

$(PIPE_DIR)/equiv/passed: $(PIPE_DIR)/equiv/inputs.sha256
	rm -rf $(@D)/in $(@D)/passed && mkdir -p $(@D)/in
	$(call equiv_reference_command,$(PIPE),$(@D)/in/ref.v,$(PIPE_RTL) -y $(PIPE_RTL_DIR),) > $(@D)/reference.log 2>&1
	cp $(PIPE_DIR)/synth/$(PIPE).v $(@D)/in/
	cp -r $(PIPE_DIR)/synth/stages $(@D)/in/stages
	$(call equiv_job_command,$(@D),$(PIPE),in/$(PIPE).v)
	$(call equiv_command,$(EQUIV_DIR)) > $(EQUIV_DIR)/equiv.log 2>&1; status=$$?; \
		tail -n 1 $(EQUIV_DIR)/equiv.log | cut -c 1-160; exit $$status
	touch $@

# PICTURES
# Drawn from DEF by OpenROAD, since the layout database of the flow is not readable there.
pictures: $(PIPE_DIR)/place/$(PIPE).png $(PIPE_DIR)/cts/$(PIPE).png $(PIPE_DIR)/final/$(PIPE).png

$(PIPE_DIR)/%/$(PIPE).png: $(PIPE_DIR)/%/$(PIPE).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PIPE_DIR)/$*/$(PIPE).def IMAGE=$@ \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(@:.png=_picture.log) 2>&1

# SIGN-OFF
# One whole run at a time, since it takes much memory.
SIGNOFF_JOBS ?= 8

signoff-pipe: $(PIPE_DIR)/synth/$(PIPE).v $(PIPE_FINAL)/$(PIPE).gds
	signoff run signoff/$(PIPE).toml -j $(SIGNOFF_JOBS)

clean-pipe:
	rm -rf $(PIPE_DIR)

# TOP LEVEL
# The top's stages come from flow/irl_top.mk, which adds its targets to TOP_TARGETS and reads the
# partition's views from $(PIPE_DIR)/abstract.
TOP_TARGETS :=
-include flow/irl_top.mk
-include flow/eco.mk

all: pipe $(TOP_TARGETS)

-include ci.mk
-include test.mk

# HAND-OFF VIEWS
# What the chip's integration takes from each level: GDS, LEF, Liberty at SS, TT and FF, netlist,
# extraction, an SDC a mode and the scan chain order, beside the test, register and integration
# notes. The target reads the final databases and never rebuilds them, since a stale input hash
# would start the whole flow, and a missing file fails it instead. The folder is written anew on
# every call, and the logs of its sessions go beside it.
#
# Release 2.0 is handed off: the final databases, netlists, GDS and partition views of make, with
# the chain order and spare listings that the project's checks write.
HANDOFF_FINAL_$(PIPE) := $(PIPE_FINAL)
HANDOFF_FINAL_$(TOP) := $(TOP_FINAL)
HANDOFF_PARTITION_DIR := $(TOP_PARTITION_DIR)
HANDOFF_TEST_DIR := $(TEST_DIR)
HANDOFF_TEST_SETTINGS :=
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)_logs
HANDOFF_CHAINS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_TEST_DIR)/chains/$(level).chains)
HANDOFF_LEVELS := $(PIPE) $(TOP)
HANDOFF_MODES := func shift capture mbist
HANDOFF_CORNERS := SS TT FF
HANDOFF_DOCS := doc/test.rst doc/register_map.rst doc/integration.rst
HANDOFF_SDCS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/sdc/$(mode).sdc))
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_FINAL_$(level))/$(level).,odb gds v spef) \
	$(foreach mode,$(HANDOFF_MODES),sdc/$(level)/$(mode).sdc) $(HANDOFF_TEST_DIR)/spares/$(level).rpt) \
	$(HANDOFF_PARTITION_DIR)/$(PIPE).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_DIR)/$(PIPE)_$(corner).lib) \
	$(HANDOFF_CHAINS) $(HANDOFF_DOCS)

# $(1) log file
handoff_failed = { echo "handoff: session failed, see $(1)"; tail -n 5 $(1); exit 1; }

# $(1) level, $(2) mode. The top is timed with the partition as its Liberty cell.
define handoff_sdc
	START_DB=$(HANDOFF_FINAL_$(1))/$(1).odb SPEF=$(HANDOFF_FINAL_$(1))/$(1).spef SDC_FILE=sdc/$(1)/$(2).sdc \
		$(if $(filter $(TOP),$(1)),PARTITION_DIR=$(HANDOFF_PARTITION_DIR)) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sdc/$(2).sdc \
		$(call pnr_command,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_$(2).log) > /dev/null \
		|| $(call handoff_failed,$(HANDOFF_LOGS)/$(1)_$(2).log)

endef

# SDC CHECK
# A hand-off SDC must read alone: no source, no path outside the folder, no variable and no computed
# value. The bad fixture has one of each, and the check must find all three in it.
handoff_sdc_check = tclsh flow/handoff_sdc_check.tcl

.PHONY: handoff handoff-sdc-bad handoff-readback handoff-readback-bad gds-readback-bad
handoff-sdc-bad:
	@mkdir -p $(HANDOFF_LOGS)
	@if $(handoff_sdc_check) tests/cases/handoff_bad.sdc > $(HANDOFF_LOGS)/sdc_bad.log; then \
		echo "the hand-off SDC check passes tests/cases/handoff_bad.sdc"; exit 1; fi
	@grep -q "sources another file" $(HANDOFF_LOGS)/sdc_bad.log && grep -q "path outside" $(HANDOFF_LOGS)/sdc_bad.log \
		&& grep -q "unresolved variable" $(HANDOFF_LOGS)/sdc_bad.log || { \
		echo "the hand-off SDC check missed a fault of tests/cases/handoff_bad.sdc"; cat $(HANDOFF_LOGS)/sdc_bad.log; exit 1; }
	@echo "hand-off SDC check rejects tests/cases/handoff_bad.sdc: $$(tail -n 1 $(HANDOFF_LOGS)/sdc_bad.log)"

handoff: handoff-sdc-bad
# Chain order and spare listings of the release's own layouts
	@$(MAKE) --no-print-directory $(HANDOFF_TEST_SETTINGS) chain-order spare-check
	@for file in $(HANDOFF_INPUTS); do \
		test -f $$file || { echo "$$file is missing, so the hand-off cannot be written"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/doc $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/sdc)

# Layout, netlist and extraction. The kit gives one RC corner, so each level has one SPEF.
	$(foreach level,$(HANDOFF_LEVELS),cp $(addprefix $(HANDOFF_FINAL_$(level))/$(level).,gds v spef) $(HANDOFF_DIR)/$(level);)
	cp $(HANDOFF_PARTITION_DIR)/$(PIPE).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_DIR)/$(PIPE)_$(corner).lib) \
		$(HANDOFF_DIR)/$(PIPE)

# Top views, one corner a session, written as the partition's are. The typical session writes the LEF.
	for corner in TT SS FF; do \
		START_DB=$(HANDOFF_FINAL_$(TOP))/$(TOP).odb SPEF=$(HANDOFF_FINAL_$(TOP))/$(TOP).spef SDC_FILE=$(TOP_SDC) \
			PARTITION_DIR=$(HANDOFF_PARTITION_DIR) \
			CORNERS=$$corner VIEW=$(HANDOFF_DIR)/$(TOP)/$(TOP)_$$corner.lib \
			$(call pnr_command,flow/$(TOP)/handoff_views.tcl,$(HANDOFF_LOGS)/$(TOP)_$$corner.log) > /dev/null \
			|| $(call handoff_failed,$(HANDOFF_LOGS)/$(TOP)_$$corner.log); \
	done

# Constraints of every mode
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode))))
	$(handoff_sdc_check) $(HANDOFF_SDCS)

# Scan chains in shift mode
	CORNERS=SS LEVEL=$(PIPE) NETLISTS=$(HANDOFF_FINAL_$(PIPE))/$(PIPE).v SDC_FILE=sdc/$(PIPE)/shift.sdc \
		CHAINS=$(HANDOFF_TEST_DIR)/chains/$(PIPE).chains CHAIN_LOG=$(HANDOFF_TEST_DIR)/chains/$(PIPE).log \
		OUTPUT=$(HANDOFF_DIR)/$(PIPE)/scan_chains.txt \
		$(call pnr_command,flow/handoff_chains.tcl,$(HANDOFF_LOGS)/$(PIPE)_chains.log) > /dev/null \
		|| $(call handoff_failed,$(HANDOFF_LOGS)/$(PIPE)_chains.log)
	CORNERS=SS LEVEL=$(TOP) NETLISTS="$(HANDOFF_FINAL_$(PIPE))/$(PIPE).v $(HANDOFF_FINAL_$(TOP))/$(TOP).v" \
		SDC_FILE=sdc/$(TOP)/shift.sdc CHAINS=$(HANDOFF_TEST_DIR)/chains/$(TOP).chains \
		CHAIN_LOG=$(HANDOFF_TEST_DIR)/chains/$(TOP).log OUTPUT=$(HANDOFF_DIR)/$(TOP)/scan_chains.txt \
		$(call pnr_command,flow/handoff_chains.tcl,$(HANDOFF_LOGS)/$(TOP)_chains.log) > /dev/null \
		|| $(call handoff_failed,$(HANDOFF_LOGS)/$(TOP)_chains.log)

	cp $(HANDOFF_DOCS) $(HANDOFF_DIR)/doc

# Spare cells by cluster and kind, with their places and the ones in use marked
	$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_TEST_DIR)/spares/$(level).rpt $(HANDOFF_DIR)/$(level)/spares.txt;)

# Manifest of every file
	cd $(HANDOFF_DIR) && { echo "# sha256 bytes file"; find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort \
		| while read -r file; do echo "$$(sha256sum "$$file" | cut -d ' ' -f 1) $$(stat -c %s "$$file") $$file"; done; } > MANIFEST
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF_DIR)/MANIFEST) files, $$(du -sh $(HANDOFF_DIR) | cut -f 1) in $(HANDOFF_DIR)"

# READ-BACK
# Every level and mode in a fresh session that reads the kit and the hand-off folder alone, after the
# folder has been checked against its manifest. The top is timed with the partition as its Liberty
# cell, which is not flat timing. A negative slack at SS, TT or FF fails the target. The GDS files
# are then read against their LEFs, and the top's partitions against the placement table of the
# integration notes and the final DEF, the one input taken from outside the folder.
HANDOFF_READBACK := $(HANDOFF_DIR)_readback
readback_slack_check = awk '/^readback/ { for (i = 2; i < NF; i++) if ($$(i + 1) == "ps" && $$i + 0 < 0) bad = 1 } END { exit bad }'
gds_readback = $(KLAYOUT_PYTHON) scripts/gds_readback.py --platform $(PLATFORM_DIR)

handoff-readback: handoff-readback-bad gds-readback-bad
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "$(HANDOFF_DIR)/MANIFEST is missing: make handoff"; exit 1; }
	@cd $(HANDOFF_DIR) && grep -v '^#' MANIFEST | awk '{ print $$1 "  " $$3 }' | sha256sum --check --quiet \
		|| { echo "$(HANDOFF_DIR) differs from its MANIFEST"; exit 1; }
	@rm -rf $(HANDOFF_READBACK) && mkdir -p $(HANDOFF_READBACK)
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
		HANDOFF_DIR=$(HANDOFF_DIR) LEVEL=$$level MODE=$$mode REPORT=$(HANDOFF_READBACK)/$${level}_$$mode.rpt \
			$(call pnr_command,flow/handoff_readback.tcl,$(HANDOFF_READBACK)/$${level}_$$mode.log) > /dev/null \
			|| $(call handoff_failed,$(HANDOFF_READBACK)/$${level}_$$mode.log); \
		tail -n 1 $(HANDOFF_READBACK)/$${level}_$$mode.rpt; \
	done; done
	@cat $(HANDOFF_READBACK)/*.rpt | $(readback_slack_check) || { echo "read-back slack is negative"; exit 1; }
	@$(gds_readback) --handoff $(HANDOFF_DIR) --def $(HANDOFF_FINAL_$(TOP))/$(TOP).def --report $(HANDOFF_READBACK)/gds.rpt \
		|| { echo "GDS read-back failed, see $(HANDOFF_READBACK)/gds.rpt"; exit 1; }

# The fixture has a setup slack of -0.3 ps, which the check must reject.
handoff-readback-bad:
	@if $(readback_slack_check) < tests/cases/readback_bad.rpt; then \
		echo "the read-back check passes tests/cases/readback_bad.rpt"; exit 1; fi
	@echo "the read-back check rejects tests/cases/readback_bad.rpt"

# The GDS fixture is written anew from the placement table: the partition's GDS has the wrong top
# cell, u_pipe5 is moved 0.5 um east and the top draws a layer that the kit does not know. The
# check must find all three.
GDS_BAD := $(HANDOFF_LOGS)/gds_bad
gds-readback-bad:
	@rm -rf $(GDS_BAD) && mkdir -p $(HANDOFF_LOGS)
	@$(KLAYOUT_PYTHON) scripts/gds_readback.py --write-bad $(GDS_BAD) --doc doc/integration.rst > /dev/null
	@if $(gds_readback) --handoff $(GDS_BAD) --def $(GDS_BAD)/$(TOP).def --report $(GDS_BAD).rpt > /dev/null; then \
		echo "the GDS read-back passes $(GDS_BAD)"; exit 1; fi
	@grep -q "has the top cells" $(GDS_BAD).rpt && grep -q "u_pipe5: no $(PIPE) instance" $(GDS_BAD).rpt \
		&& grep -q "not in the kit's layer table" $(GDS_BAD).rpt || { \
		echo "the GDS read-back missed a fault of $(GDS_BAD)"; cat $(GDS_BAD).rpt; exit 1; }
	@echo "the GDS read-back rejects $(GDS_BAD): $$(tail -n 1 $(GDS_BAD).rpt)"

# RELEASE 1.1
# Release 1.1's final layouts, whose pins, outline, macro places and bump feed points release 2.0
# keeps. Its commit is taken from git into a folder of its own and built there by its own make, at
# the thread count of its records.
RELEASE_1_1 := 07a2c21
RELEASE_2_1 := 7318a74
R11_DIR := $(BUILD)/release_1.1
R11_SRC := $(R11_DIR)/src
R11_PIPE_DEF := $(R11_SRC)/build/$(PIPE)/final/$(PIPE).def
R11_TOP_DEF := $(R11_SRC)/build/$(TOP)/final/$(TOP).def
R11_BUMPS := $(R11_SRC)/flow/$(TOP)/bumps.toml

# flow/LEVEL/pins.txt holds release 1.1's signal pins, which the floorplans place. pin-tables writes
# them anew from release 1.1's final DEFs.
.PHONY: release-1.1 pin-tables
pin-tables: release-1.1
	python3 scripts/pin_table.py $(R11_PIPE_DEF) flow/$(PIPE)/pins.txt --source "release 1.1's final $(PIPE) DEF" --commit $(RELEASE_1_1)
	python3 scripts/pin_table.py $(R11_TOP_DEF) flow/$(TOP)/pins.txt --source "release 1.1's final $(TOP) DEF" --commit $(RELEASE_1_1)

release-1.1: $(R11_SRC)/Makefile
	$(MAKE) -C $(R11_SRC) --no-print-directory THREADS=8 build/$(PIPE)/final/$(PIPE).def build/$(PIPE)/final/$(PIPE).spef \
		build/$(TOP)/final/$(TOP).def

$(R11_SRC)/Makefile:
	@git cat-file -e $(RELEASE_1_1)^{commit} 2>/dev/null || { \
		echo "release 1.1 ($(RELEASE_1_1)) is not in this repository, so its layouts cannot be built"; exit 1; }
	rm -rf $(R11_SRC) && mkdir -p $(R11_SRC)
	git archive $(RELEASE_1_1) | tar -x -C $(R11_SRC)

# SIGN-OFF OF EVERY LEVEL
# Both levels to GDS, release 1.1's layouts for the frozen check, the sign-off command on each level,
# one whole run at a time, then the project's own checks. Every step runs even after one fails, and
# the target fails if any did.
.PHONY: signoff signoff-top signoff-release project-checks
PROJECT_CHECKS := test-netlists vt-share vt-bad floorplan-check floorplan-bad floorplan-check-top floorplan-bad-top \
	floorplan-bad-reference floorplan-bad-reference-top floorplan-bad-bumps \
	port-skew port-skew-bad top-flat top-flat-bad bench-models bench-models-bad mutants-compare mutants-compare-bad age-unit age-bad gate-unit gate-unit-bad spare-check spare-bad revision-check revision-bad rtl-equiv \
	flood-window flood-window-bad

signoff-top: $(TOP_DIR)/synth.v $(TOP_FINAL)/$(TOP).gds
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS)

project-checks:
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS)

signoff: all
	@status=0; \
	$(MAKE) --no-print-directory release-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-pipe || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

# The release bars of both levels, in folders of their own. Nothing may be open there, so these runs
# fail while signoff/pending has rows.
signoff-release: all release-1.1
	@status=0; \
	signoff run signoff/$(PIPE).toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release_$(PIPE) || status=1; \
	signoff run signoff/$(TOP).toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release_$(TOP) || status=1; \
	exit $$status
