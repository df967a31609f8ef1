# TOP SOURCES
TOP := irl_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL ?= rtl/irl_pkg.sv rtl/irl_sync.sv rtl/irl_reset_sync.sv $(wildcard rtl/irl_clock_gate.sv) rtl/irl_reset.sv \
	rtl/irl_agg.sv rtl/irl_ring_bridge.sv rtl/irl_regs.sv rtl/irl_tap.sv rtl/irl_mbist_seq.sv $(wildcard rtl/irl_top*.sv)
TOP_SDC ?= sdc/$(TOP)/func.sdc
TOP_MODES ?= func capture mbist
TOP_FLOW := flow/common.tcl flow/$(TOP)/settings.tcl

# The partition enters as its abstract, a LEF and a Liberty view a corner.
TOP_PARTITION_DIR ?= $(PIPE_DIR)/abstract
TOP_PARTITION_VIEWS = $(TOP_PARTITION_DIR)/$(PIPE).lef $(foreach corner,SS FF,$(TOP_PARTITION_DIR)/$(PIPE)_$(corner).lib)

TOP_TARGETS += top
.PHONY: top top-synth top-floorplan top-pdn top-bumps top-bumps-update top-ir top-place top-reports top-placed-def \
	clean-top

top: top-bumps top-ir top-placed-def top-reports

# SYNTHESIS
# The partition is a black box, known to synthesis by its slow view.
top-synth: $(TOP_DIR)/synth.v

$(eval $(call content_stamp,$(TOP_DIR)/synth/inputs.sha256,$(TOP_RTL) tools/synth.tcl $(TOP_SDC) \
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
	$(TOP_PARTITION_VIEWS) flow/$(TOP)/floorplan.tcl,$(PNR_VERSION)))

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

$(eval $(call content_stamp,$(TOP_DIR)/place/inputs.sha256,$(TOP_DIR)/pdn/$(TOP).odb $(TOP_SDC) \
	$(TOP_FLOW) flow/$(TOP)/place.tcl,$(PNR_VERSION)))

$(TOP_DIR)/place/$(TOP).odb: $(TOP_DIR)/place/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(TOP_DIR)/pdn/$(TOP).odb SDC_FILE=$(TOP_SDC) \
		$(call pnr_command,flow/$(TOP)/place.tcl,$(@D)/place.log) > /dev/null
	@grep -h "^port buffers\|^trial route" $(@D)/place.log

# TIMING BY MODE
# One session a mode, since the modes differ in case analysis. $(1) mode.
define top_mode_report
$(eval $(call content_stamp,$(TOP_DIR)/reports/place_$(1).sha256,$(TOP_DIR)/place/$(TOP).odb sdc/$(TOP)/$(1).sdc \
	$(TOP_FLOW) flow/$(TOP)/report.tcl,$(PNR_VERSION)))
$(TOP_DIR)/reports/place_$(1).rpt: $(TOP_DIR)/reports/place_$(1).sha256
	START_DB=$(TOP_DIR)/place/$(TOP).odb SDC_FILE=sdc/$(TOP)/$(1).sdc MODE=$(1) REPORT=$$@ \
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
		$(TOP_DIR)/ir_grid $(TOP_DIR)/place $(TOP_DIR)/reports $(TOP_DIR)/placed.def
