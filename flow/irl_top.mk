# TOP SOURCES
TOP := irl_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL ?= rtl/irl_pkg.sv rtl/irl_sync.sv rtl/irl_reset_sync.sv $(wildcard rtl/irl_clock_gate.sv) rtl/irl_reset.sv \
	rtl/irl_agg.sv rtl/irl_ring_bridge.sv rtl/irl_revision.sv rtl/irl_regs.sv rtl/irl_tap.sv rtl/irl_mbist_seq.sv $(wildcard rtl/irl_top*.sv)
TOP_SDC ?= sdc/$(TOP)/func.sdc
# Every mode file sources the common one, so all of them count for the layout stages' hashes.
TOP_SDC_ALL = $(sort $(TOP_SDC) $(wildcard sdc/$(TOP)/*.sdc))
TOP_MODES ?= func capture mbist
TOP_FLOW := flow/platform.tcl flow/common.tcl flow/spares.tcl flow/$(TOP)/revision.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/pins.txt flow/$(TOP)/partition_views.tcl flow/$(TOP)/fences.tcl flow/register_arrivals.tcl

# The partition enters as its abstract, a LEF and a Liberty view a corner, and leaves as its GDS,
# netlist and extraction for the merge and the flat timing.
TOP_PARTITION_DIR ?= $(PIPE_DIR)/abstract
TOP_PARTITION_FINAL ?= $(PIPE_DIR)/final
TOP_PARTITION_VIEWS = $(TOP_PARTITION_DIR)/$(PIPE).lef $(foreach corner,SS TT FF,$(TOP_PARTITION_DIR)/$(PIPE)_$(corner).lib)
# The mean clock insertion of the partition's registers, for the tree's balance and the scan inputs' hold.
TOP_PARTITION_INSERTION = $(foreach corner,SS FF,$(TOP_PARTITION_DIR)/$(PIPE)_$(corner)_insertion.txt)

TOP_TARGETS += top
TOP_FLAT_REPORTS = $(foreach corner,SS FF,$(TOP_DIR)/flat/flat_$(corner).rpt)
.PHONY: top top-synth top-floorplan top-pdn top-bumps top-bumps-update top-ir top-place top-reports top-placed-def \
	top-cts top-route top-eco top-finish top-final-timing top-gds top-clocks top-flat top-cell-classes top-pictures clean-top

top: top-synth top-bumps top-ir top-placed-def top-reports top-gds top-final-timing top-clocks $(TOP_FLAT_REPORTS)

# SYNTHESIS
# The partition is a black box, known to synthesis by its slow view.
top-synth: $(TOP_DIR)/synth.v

$(eval $(call content_stamp,$(TOP_DIR)/synth/inputs.sha256,$(TOP_RTL) tools/synth.tcl $(TOP_SDC_ALL) \
	$(TOP_PARTITION_DIR)/$(PIPE)_SS.lib,$(SYNTH_VERSION)))

$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(@D) SYNTH_SDC=$(TOP_SDC) SYNTH_SOURCES="$(TOP_RTL)" \
		SYNTH_LIBS="$(SYNTH_LIBS) $(TOP_PARTITION_DIR)/$(PIPE)_SS.lib" \
		$(synth_command) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/flavors.rpt

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth/$(TOP).v
	cp $< $@

# FLOORPLAN
top-floorplan: $(TOP_DIR)/floorplan/$(TOP).odb

$(eval $(call content_stamp,$(TOP_DIR)/floorplan/inputs.sha256,$(TOP_DIR)/synth/$(TOP).v $(TOP_SDC) $(TOP_FLOW) \
	$(TOP_PARTITION_VIEWS) flow/$(TOP)/floorplan.tcl flow/$(TOP)/scan_swap.tcl,$(PNR_VERSION)))

$(TOP_DIR)/floorplan/$(TOP).odb: $(TOP_DIR)/floorplan/inputs.sha256
	STAGE_DIR=$(@D) NETLIST=$(TOP_DIR)/synth/$(TOP).v SDC_FILE=$(TOP_SDC) PARTITION_DIR=$(TOP_PARTITION_DIR) \
		$(call pnr_command,flow/$(TOP)/floorplan.tcl,$(@D)/floorplan.log) > /dev/null

# POWER GRID
top-pdn: $(TOP_DIR)/pdn/$(TOP).odb

$(eval $(call content_stamp,$(TOP_DIR)/pdn/inputs.sha256,$(TOP_DIR)/floorplan/$(TOP).odb $(TOP_FLOW) \
	flow/$(TOP)/pdn.tcl,$(PNR_VERSION)))

$(TOP_DIR)/pdn/$(TOP).odb: $(TOP_DIR)/pdn/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(TOP_DIR)/floorplan/$(TOP).odb \
		$(call pnr_command,flow/$(TOP)/pdn.tcl,$(@D)/pdn.log) > /dev/null

# BUMP FEED POINTS
# flow/irl_top/bumps.toml is the committed copy that sign-off reads. The build fails when the
# grid has moved away from it, and top-bumps-update refreshes it.
top-bumps: $(TOP_DIR)/bumps/bumps.toml
	@cmp -s $< flow/$(TOP)/bumps.toml || { echo "flow/$(TOP)/bumps.toml is out of date: make top-bumps-update"; exit 1; }

$(eval $(call content_stamp,$(TOP_DIR)/bumps/inputs.sha256,$(TOP_DIR)/pdn/$(TOP).odb $(TOP_FLOW) \
	flow/$(TOP)/bumps.tcl,$(PNR_VERSION)))

$(TOP_DIR)/bumps/bumps.toml: $(TOP_DIR)/bumps/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(TOP_DIR)/pdn/$(TOP).odb \
		$(call pnr_command,flow/$(TOP)/bumps.tcl,$(@D)/bumps.log) > /dev/null
	@grep -h "feed points" $(@D)/bumps.log

top-bumps-update: $(TOP_DIR)/bumps/bumps.toml
	cp $< flow/$(TOP)/bumps.toml

# STATIC IR OF THE GRID ALONE
top-ir: $(TOP_DIR)/ir_grid/ir_grid.rpt

$(eval $(call content_stamp,$(TOP_DIR)/ir_grid/inputs.sha256,$(TOP_DIR)/pdn/$(TOP).odb $(TOP_DIR)/bumps/bumps.toml \
	$(TOP_FLOW) flow/$(TOP)/ir_grid.tcl,$(PNR_VERSION)))

$(TOP_DIR)/ir_grid/ir_grid.rpt: $(TOP_DIR)/ir_grid/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(TOP_DIR)/pdn/$(TOP).odb BUMPS_DIR=$(TOP_DIR)/bumps \
		$(call pnr_command,flow/$(TOP)/ir_grid.tcl,$(@D)/ir_grid.log) > /dev/null
	@grep -h "worst" $@

# PLACEMENT
top-place: $(TOP_DIR)/place/$(TOP).odb

$(eval $(call content_stamp,$(TOP_DIR)/place/inputs.sha256,$(TOP_DIR)/pdn/$(TOP).odb $(TOP_SDC_ALL) \
	$(TOP_FLOW) $(TOP_PARTITION_VIEWS) flow/$(TOP)/place.tcl flow/$(TOP)/scan_stitch.tcl,$(PNR_VERSION)))

$(TOP_DIR)/place/$(TOP).odb: $(TOP_DIR)/place/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(TOP_DIR)/pdn/$(TOP).odb SDC_FILE=$(TOP_SDC) PARTITION_DIR=$(TOP_PARTITION_DIR) \
		$(call pnr_command,flow/$(TOP)/place.tcl,$(@D)/place.log) > /dev/null
	@grep -h "^port buffers\|^trial route" $(@D)/place.log

# CLOCK TREE, HOLD REPAIR AND GLOBAL ROUTE
top-cts: $(TOP_DIR)/cts/$(TOP).odb

$(eval $(call content_stamp,$(TOP_DIR)/cts/inputs.sha256,$(TOP_DIR)/place/$(TOP).odb $(TOP_SDC_ALL) \
	$(TOP_FLOW) $(TOP_PARTITION_VIEWS) $(TOP_PARTITION_INSERTION) flow/$(TOP)/cts.tcl,$(PNR_VERSION)))

$(TOP_DIR)/cts/$(TOP).odb: $(TOP_DIR)/cts/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(TOP_DIR)/place/$(TOP).odb SDC_FILE=$(TOP_SDC) PARTITION_DIR=$(TOP_PARTITION_DIR) \
		$(call pnr_command,flow/$(TOP)/cts.tcl,$(@D)/cts.log) > /dev/null
	@grep -h "^clock trunk\|^cts:" $(@D)/cts.log

# ROUTE
# Repair on global routes, then the detailed route.
top-route: $(TOP_DIR)/route/$(TOP).odb

$(eval $(call content_stamp,$(TOP_DIR)/route/inputs.sha256,$(TOP_DIR)/cts/$(TOP).odb $(TOP_SDC_ALL) \
	$(TOP_FLOW) $(TOP_PARTITION_VIEWS) flow/$(TOP)/route.tcl,$(PNR_VERSION)))

$(TOP_DIR)/route/$(TOP).odb: $(TOP_DIR)/route/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(TOP_DIR)/cts/$(TOP).odb SDC_FILE=$(TOP_SDC) PARTITION_DIR=$(TOP_PARTITION_DIR) \
		$(call pnr_command,flow/$(TOP)/route.tcl,$(@D)/route.log) > /dev/null
	@grep -h "^route:" $(@D)/route.log

$(TOP_DIR)/route/$(TOP).def: $(TOP_DIR)/route/$(TOP).odb

$(eval $(call content_stamp,$(TOP_DIR)/route/extract.sha256,$(TOP_DIR)/route/$(TOP).def $(TOP_PARTITION_DIR)/$(PIPE).lef \
	$(TOP_FLOW) flow/extract.tcl,$(EXTRACT_VERSION)))

$(TOP_DIR)/route/extracted.spef: $(TOP_DIR)/route/extract.sha256
	$(call extract_command,$(TOP_DIR)/route/$(TOP).def,$@,PARTITION_LEF=$(TOP_PARTITION_DIR)/$(PIPE).lef)

# ECO ON THE ROUTED DATABASE
# Repairs what the extracted timing still misses and routes the touched nets again. TOP_ECO_SPEF
# names a folder with SS.spef and FF.spef of a sign-off run on this same routed database.
TOP_ECO_SPEF ?=

top-eco: $(TOP_DIR)/eco/$(TOP).odb

$(eval $(call content_stamp,$(TOP_DIR)/eco/inputs.sha256,$(TOP_DIR)/route/$(TOP).odb $(TOP_DIR)/route/extracted.spef \
	$(TOP_SDC_ALL) $(TOP_FLOW) \
	$(TOP_PARTITION_VIEWS) $(TOP_PARTITION_INSERTION) flow/$(TOP)/eco.tcl $(if $(TOP_ECO_SPEF),$(TOP_ECO_SPEF)/SS.spef $(TOP_ECO_SPEF)/FF.spef),$(PNR_VERSION)))

$(TOP_DIR)/eco/$(TOP).odb: $(TOP_DIR)/eco/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(TOP_DIR)/route/$(TOP).odb ROUTED_SPEF=$(TOP_DIR)/route/extracted.spef SDC_FILE=$(TOP_SDC) \
		PARTITION_DIR=$(TOP_PARTITION_DIR) $(if $(TOP_ECO_SPEF),SPEF_DIR=$(TOP_ECO_SPEF)) $(call pnr_command,flow/$(TOP)/eco.tcl,$(@D)/eco.log) > /dev/null
	@grep -h "^eco:" $(@D)/eco.log

# FILL AND FINAL VIEWS
TOP_FINAL := $(TOP_DIR)/final

top-finish: $(TOP_FINAL)/$(TOP).odb

$(eval $(call content_stamp,$(TOP_FINAL)/inputs.sha256,$(TOP_DIR)/eco/$(TOP).odb $(TOP_SDC_ALL) $(TOP_FLOW) \
	$(TOP_PARTITION_VIEWS) flow/$(TOP)/finish.tcl,$(PNR_VERSION)))

$(TOP_FINAL)/$(TOP).odb: $(TOP_FINAL)/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(TOP_DIR)/eco/$(TOP).odb SDC_FILE=$(TOP_SDC) PARTITION_DIR=$(TOP_PARTITION_DIR) \
		$(call pnr_command,flow/$(TOP)/finish.tcl,$(@D)/finish.log) > /dev/null
	@grep -h "^finish:" $(@D)/finish.log

$(TOP_FINAL)/$(TOP).def $(TOP_FINAL)/$(TOP).v: $(TOP_FINAL)/$(TOP).odb

$(eval $(call content_stamp,$(TOP_FINAL)/extract.sha256,$(TOP_FINAL)/$(TOP).def $(TOP_PARTITION_DIR)/$(PIPE).lef $(TOP_FLOW) \
	flow/extract.tcl,$(EXTRACT_VERSION)))

$(TOP_FINAL)/$(TOP).spef: $(TOP_FINAL)/extract.sha256
	$(call extract_command,$(TOP_FINAL)/$(TOP).def,$@,PARTITION_LEF=$(TOP_PARTITION_DIR)/$(PIPE).lef)

# GDS
# KLayout streams the DEF with the kit's cells and copies the partition's own GDS into its cell.
top-gds: $(TOP_FINAL)/$(TOP).gds

$(TOP_FINAL)/$(TOP).gds: $(TOP_FINAL)/$(TOP).odb $(TOP_PARTITION_DIR)/$(PIPE).lef $(TOP_PARTITION_FINAL)/$(PIPE).gds \
		flow/$(TOP)/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_FINAL)/$(TOP).def GDS=$@ PARTITION_LEF=$(TOP_PARTITION_DIR)/$(PIPE).lef \
		PARTITION_GDS=$(TOP_PARTITION_FINAL)/$(PIPE).gds $(KLAYOUT_PYTHON) flow/$(TOP)/merge_gds.py \
		> $(@D)/merge_gds.log 2>&1 || { tail -n 5 $(@D)/merge_gds.log; exit 1; }
	@tail -n 1 $(@D)/merge_gds.log

# FINAL TIMING
# One session a corner on the final extraction, as sign-off times the layout.
top-final-timing: $(foreach corner,SS FF,$(TOP_FINAL)/timing_$(corner).rpt)

$(foreach corner,SS FF,$(eval $(call content_stamp,$(TOP_FINAL)/timing_$(corner).sha256,$(TOP_FINAL)/$(TOP).odb \
	$(TOP_FINAL)/$(TOP).spef $(TOP_SDC) $(TOP_FLOW) $(TOP_PARTITION_VIEWS) flow/final_timing.tcl,$(PNR_VERSION))))

$(TOP_FINAL)/timing_%.rpt: $(TOP_FINAL)/timing_%.sha256
	LEVEL=$(TOP) CORNERS=$* START_DB=$(TOP_FINAL)/$(TOP).odb SPEF=$(TOP_FINAL)/$(TOP).spef SDC_FILE=$(TOP_SDC) \
		PARTITION_DIR=$(TOP_PARTITION_DIR) REPORT_DIR=$(@D) $(call pnr_command,flow/final_timing.tcl,$(@:.rpt=.log)) > /dev/null
	@cat $@

# INSERTED CELLS BY NET CLASS
# Every cell that layout added, sorted by origin and by the class of the net that it drives.
top-cell-classes: $(TOP_FINAL)/cell_classes.rpt

$(TOP_FINAL)/cell_classes.rpt: $(TOP_FINAL)/$(TOP).odb flow/$(TOP)/buffer_classes.tcl
	START_DB=$< REPORT=$@ $(call pnr_command,flow/$(TOP)/buffer_classes.tcl,$(@:.rpt=.log)) > /dev/null
	@sed -n '/^class/,/^total/p' $@

# CLOCK ARRIVALS
# Partition pins with their own insertion, the top's registers and its port registers, one corner a
# session on the final extraction.
top-clocks: $(foreach corner,SS FF,$(TOP_FINAL)/clocks_$(corner).rpt)

$(TOP_FINAL)/clocks_%.rpt: $(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).spef flow/$(TOP)/clock_report.tcl flow/$(TOP)/partition_views.tcl
	CORNERS=$* START_DB=$< SDC_FILE=$(TOP_SDC) PARTITION_DIR=$(TOP_PARTITION_DIR) SPEF=$(TOP_FINAL)/$(TOP).spef \
		REPORT=$@ $(call pnr_command,flow/$(TOP)/clock_report.tcl,$(@:.rpt=.log)) > /dev/null
	@head -n 12 $@ | tail -n 3

# FLAT TIMING
# The top and every copy of the partition from their final netlists and extractions, one corner a
# session, in the functional mode. Sign-off times one level at a time, so the margins across the
# levels are held here, at release 1.1's: setup at SS and hold at FF.
TOP_FLAT_SETUP_PS := 13.7
TOP_FLAT_HOLD_PS := 5.7

top-flat: $(TOP_FLAT_REPORTS)
	python3 scripts/check_flat_timing.py --setup SS $(TOP_DIR)/flat/flat_SS.rpt $(TOP_FLAT_SETUP_PS) \
		--hold FF $(TOP_DIR)/flat/flat_FF.rpt $(TOP_FLAT_HOLD_PS)

$(TOP_DIR)/flat/flat_%.rpt: $(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).spef $(TOP_PARTITION_FINAL)/$(PIPE).v $(TOP_PARTITION_FINAL)/$(PIPE).spef \
		flow/$(TOP)/flat_timing.tcl
	@mkdir -p $(@D)
	CORNERS=$* STAGE_DIR=$(@D) SDC_FILE=$(TOP_SDC) TOP_NETLIST=$(TOP_FINAL)/$(TOP).v TOP_SPEF=$(TOP_FINAL)/$(TOP).spef \
		PARTITION_NETLIST=$(TOP_PARTITION_FINAL)/$(PIPE).v PARTITION_SPEF=$(TOP_PARTITION_FINAL)/$(PIPE).spef \
		$(call pnr_command,flow/$(TOP)/flat_timing.tcl,$(@:.rpt=.log)) > /dev/null
	@head -n 1 $@

# PICTURES
# Drawn from DEF by OpenROAD, with the units in colour.
top-pictures: $(TOP_DIR)/place/$(TOP).png $(TOP_FINAL)/$(TOP).png

$(TOP_DIR)/place/$(TOP).png $(TOP_FINAL)/$(TOP).png: %/$(TOP).png: %/$(TOP).odb flow/$(TOP)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$*/$(TOP).def PARTITION_LEF=$(TOP_PARTITION_DIR)/$(PIPE).lef IMAGE=$@ \
		openroad -gui -no_splash flow/$(TOP)/picture.tcl > $(@:.png=_picture.log) 2>&1

# TIMING BY MODE
# One session a mode, since the modes differ in case analysis. $(1) mode.
define top_mode_report
$(eval $(call content_stamp,$(TOP_DIR)/reports/place_$(1).sha256,$(TOP_DIR)/place/$(TOP).odb $(TOP_SDC_ALL) \
	$(TOP_FLOW) $(TOP_PARTITION_VIEWS) flow/$(TOP)/report.tcl,$(PNR_VERSION)))
$(TOP_DIR)/reports/place_$(1).rpt: $(TOP_DIR)/reports/place_$(1).sha256
	START_DB=$(TOP_DIR)/place/$(TOP).odb SDC_FILE=sdc/$(TOP)/$(1).sdc MODE=$(1) REPORT=$$@ PARTITION_DIR=$(TOP_PARTITION_DIR) \
		$$(call pnr_command,flow/$(TOP)/report.tcl,$$@.log) > /dev/null
	@head -n 1 $$@
endef
$(foreach mode,$(TOP_MODES),$(eval $(call top_mode_report,$(mode))))

top-reports: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/place_$(mode).rpt)

top-placed-def: $(TOP_DIR)/placed.def

$(TOP_DIR)/placed.def: $(TOP_DIR)/place/$(TOP).odb
	cp $(TOP_DIR)/place/$(TOP).def $@

clean-top:
	rm -rf $(TOP_DIR)/synth $(TOP_DIR)/synth.v $(TOP_DIR)/floorplan $(TOP_DIR)/pdn $(TOP_DIR)/bumps \
		$(TOP_DIR)/ir_grid $(TOP_DIR)/place $(TOP_DIR)/reports $(TOP_DIR)/placed.def $(TOP_DIR)/cts \
		$(TOP_DIR)/route $(TOP_DIR)/eco $(TOP_FINAL) $(TOP_DIR)/flat
