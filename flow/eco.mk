# RELEASE 1.2 ENGINEERING CHANGE
# Release 1.1's layouts stay as make builds them. The change starts from their final databases and
# alters wires and vias alone. Its RTL, bench and model are release 1.1's files with the patches of
# eco/ applied to a copy.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(eval $(call content_stamp,$(ECO_SRC)/inputs.sha256,$(ECO_PATCHES) $(ECO_SOURCES),patch))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)/tb
	cp -r rtl model $(ECO_SRC)/
	cp -r tb/*.sv tb/models $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do patch --quiet --batch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# RESYNTHESIS
# The release 1.2 RTL as the ordinary flow synthesizes it. This netlist is what the changed layout is
# proved against, and its cones show which registers the change reaches.
ECO_PIPE := $(ECO)/$(PIPE)
ECO_TOP := $(ECO)/$(TOP)
ECO_PIPE_RTL := $(ECO_SRC)/rtl/irl_pkg.sv $(ECO_SRC)/rtl/irl_pipe.sv
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_PIPE)/synth/$(PIPE).v $(ECO_TOP)/synth/$(TOP).v

$(eval $(call content_stamp,$(ECO_PIPE)/synth/inputs.sha256,$(ECO_SRC)/applied $(ECO_PATCHES) $(ECO_SOURCES) tools/synth.tcl \
	$(PIPE_SDC),$(SYNTH_VERSION)))

$(ECO_PIPE)/synth/$(PIPE).v: $(ECO_PIPE)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_TOP=$(PIPE) SYNTH_DIR=$(@D) SYNTH_SDC=$(PIPE_SDC) SYNTH_SOURCES="$(ECO_PIPE_RTL)" SYNTH_LIBRARY_DIR=$(ECO_SRC)/rtl \
		SYNTH_LIBS="$(SYNTH_LIBS)" $(synth_command) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/flavors.rpt

# The partition is the same black box as in release 1.1, known by its slow view.
$(eval $(call content_stamp,$(ECO_TOP)/synth/inputs.sha256,$(ECO_SRC)/applied $(ECO_PATCHES) $(ECO_SOURCES) tools/synth.tcl \
	$(TOP_SDC) $(TOP_PARTITION_DIR)/$(PIPE)_SS.lib,$(SYNTH_VERSION)))

$(ECO_TOP)/synth/$(TOP).v: $(ECO_TOP)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(@D) SYNTH_SDC=$(TOP_SDC) SYNTH_SOURCES="$(ECO_TOP_RTL)" \
		SYNTH_LIBS="$(SYNTH_LIBS) $(TOP_PARTITION_DIR)/$(PIPE)_SS.lib" \
		$(synth_command) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/flavors.rpt

# PARTITION CHANGE
# From release 1.1's final partition: spares wired as the monitor logic, routed with every other net
# held, then extracted, timed, streamed and abstracted as the final partition is.
ECO_PIPE_FINAL := $(ECO_PIPE)/final
ECO_FLOW := flow/metal_eco.tcl

.PHONY: eco-pipe eco-top eco eco-masks eco-cones eco-paths eco-picture
eco: eco-pipe eco-top

eco-pipe: $(ECO_PIPE_FINAL)/$(PIPE).gds $(foreach corner,SS FF,$(ECO_PIPE_FINAL)/timing_$(corner).rpt) \
	$(ECO_PIPE)/abstract/$(PIPE).lef $(foreach corner,$(PIPE_CORNERS),$(ECO_PIPE)/abstract/$(PIPE)_$(corner).lib)

$(eval $(call content_stamp,$(ECO_PIPE_FINAL)/inputs.sha256,$(PIPE_FINAL)/$(PIPE).odb $(PIPE_FLOW) $(ECO_FLOW) \
	flow/$(PIPE)/monitor_eco.tcl,$(PNR_VERSION)))

$(ECO_PIPE_FINAL)/$(PIPE).odb: $(ECO_PIPE_FINAL)/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(PIPE_FINAL)/$(PIPE).odb $(call pnr_command,flow/$(PIPE)/monitor_eco.tcl,$(@D)/eco.log) > /dev/null
	@grep -h "^eco:" $(@D)/eco.log

$(ECO_PIPE_FINAL)/$(PIPE).def $(ECO_PIPE_FINAL)/$(PIPE).v: $(ECO_PIPE_FINAL)/$(PIPE).odb

$(eval $(call content_stamp,$(ECO_PIPE_FINAL)/extract.sha256,$(ECO_PIPE_FINAL)/$(PIPE).def $(PIPE_FLOW) flow/extract.tcl,$(EXTRACT_VERSION)))

$(ECO_PIPE_FINAL)/$(PIPE).spef: $(ECO_PIPE_FINAL)/extract.sha256
	$(call extract_command,$(ECO_PIPE_FINAL)/$(PIPE).def,$@)

$(foreach corner,SS FF,$(eval $(call content_stamp,$(ECO_PIPE_FINAL)/timing_$(corner).sha256,$(ECO_PIPE_FINAL)/$(PIPE).odb \
	$(ECO_PIPE_FINAL)/$(PIPE).spef $(PIPE_SDC) $(PIPE_FLOW) flow/final_timing.tcl,$(PNR_VERSION))))

$(ECO_PIPE_FINAL)/timing_%.rpt: $(ECO_PIPE_FINAL)/timing_%.sha256
	LEVEL=$(PIPE) CORNERS=$* START_DB=$(ECO_PIPE_FINAL)/$(PIPE).odb SPEF=$(ECO_PIPE_FINAL)/$(PIPE).spef SDC_FILE=$(PIPE_SDC) \
		REPORT_DIR=$(@D) $(call pnr_command,flow/final_timing.tcl,$(@:.rpt=.log)) > /dev/null
	@cat $@

$(ECO_PIPE_FINAL)/$(PIPE).gds: $(ECO_PIPE_FINAL)/$(PIPE).def flow/$(PIPE)/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ TOP=$(PIPE) $(KLAYOUT_PYTHON) flow/$(PIPE)/merge_gds.py \
		> $(@D)/merge_gds.log 2>&1 || { tail -n 5 $(@D)/merge_gds.log; exit 1; }
	@tail -n 1 $(@D)/merge_gds.log

# Views, each corner in its own session as release 1.1's.
$(eval $(call content_stamp,$(ECO_PIPE)/abstract/inputs.sha256,$(ECO_PIPE_FINAL)/$(PIPE).odb $(ECO_PIPE_FINAL)/$(PIPE).spef \
	$(PIPE_SDC_ALL) $(PIPE_FLOW) flow/$(PIPE)/abstract.tcl,$(PNR_VERSION)))

$(ECO_PIPE)/abstract/$(PIPE)_%.lib: $(ECO_PIPE)/abstract/inputs.sha256
	START_DB=$(ECO_PIPE_FINAL)/$(PIPE).odb SPEF=$(ECO_PIPE_FINAL)/$(PIPE).spef SDC_FILE=$(PIPE_SDC) CORNERS=$* VIEW=$@ \
		$(call pnr_command,flow/$(PIPE)/abstract.tcl,$(@:.lib=.log)) > /dev/null

$(ECO_PIPE)/abstract/$(PIPE).lef: $(ECO_PIPE)/abstract/$(PIPE)_TT.lib

# TOP CHANGE
# The revision moved in metal on release 1.1's final top, timed with the changed partition's views
# and streamed with its GDS.
ECO_TOP_FINAL := $(ECO_TOP)/final
ECO_PARTITION_DIR := $(ECO_PIPE)/abstract
ECO_PARTITION_VIEWS = $(ECO_PARTITION_DIR)/$(PIPE).lef $(foreach corner,SS TT FF,$(ECO_PARTITION_DIR)/$(PIPE)_$(corner).lib)

eco-top: $(ECO_TOP_FINAL)/$(TOP).gds $(foreach corner,SS FF,$(ECO_TOP_FINAL)/timing_$(corner).rpt \
	$(ECO_TOP_FINAL)/clocks_$(corner).rpt $(ECO_TOP)/flat/flat_$(corner).rpt)

$(eval $(call content_stamp,$(ECO_TOP_FINAL)/inputs.sha256,$(TOP_FINAL)/$(TOP).odb $(TOP_FLOW) $(ECO_FLOW) \
	flow/$(TOP)/revision_eco.tcl,$(PNR_VERSION)))

$(ECO_TOP_FINAL)/$(TOP).odb: $(ECO_TOP_FINAL)/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(TOP_FINAL)/$(TOP).odb $(call pnr_command,flow/$(TOP)/revision_eco.tcl,$(@D)/eco.log) > /dev/null
	@grep -h "^eco:" $(@D)/eco.log

$(ECO_TOP_FINAL)/$(TOP).def $(ECO_TOP_FINAL)/$(TOP).v: $(ECO_TOP_FINAL)/$(TOP).odb

$(eval $(call content_stamp,$(ECO_TOP_FINAL)/extract.sha256,$(ECO_TOP_FINAL)/$(TOP).def $(ECO_PARTITION_DIR)/$(PIPE).lef \
	$(TOP_FLOW) flow/extract.tcl,$(EXTRACT_VERSION)))

$(ECO_TOP_FINAL)/$(TOP).spef: $(ECO_TOP_FINAL)/extract.sha256
	$(call extract_command,$(ECO_TOP_FINAL)/$(TOP).def,$@,PARTITION_LEF=$(ECO_PARTITION_DIR)/$(PIPE).lef)

$(ECO_TOP_FINAL)/$(TOP).gds: $(ECO_TOP_FINAL)/$(TOP).odb $(ECO_PARTITION_DIR)/$(PIPE).lef $(ECO_PIPE_FINAL)/$(PIPE).gds \
		flow/$(TOP)/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_TOP_FINAL)/$(TOP).def GDS=$@ PARTITION_LEF=$(ECO_PARTITION_DIR)/$(PIPE).lef \
		PARTITION_GDS=$(ECO_PIPE_FINAL)/$(PIPE).gds $(KLAYOUT_PYTHON) flow/$(TOP)/merge_gds.py \
		> $(@D)/merge_gds.log 2>&1 || { tail -n 5 $(@D)/merge_gds.log; exit 1; }
	@tail -n 1 $(@D)/merge_gds.log

$(foreach corner,SS FF,$(eval $(call content_stamp,$(ECO_TOP_FINAL)/timing_$(corner).sha256,$(ECO_TOP_FINAL)/$(TOP).odb \
	$(ECO_TOP_FINAL)/$(TOP).spef $(TOP_SDC) $(TOP_FLOW) $(ECO_PARTITION_VIEWS) flow/final_timing.tcl,$(PNR_VERSION))))

$(ECO_TOP_FINAL)/timing_%.rpt: $(ECO_TOP_FINAL)/timing_%.sha256
	LEVEL=$(TOP) CORNERS=$* START_DB=$(ECO_TOP_FINAL)/$(TOP).odb SPEF=$(ECO_TOP_FINAL)/$(TOP).spef SDC_FILE=$(TOP_SDC) \
		PARTITION_DIR=$(ECO_PARTITION_DIR) REPORT_DIR=$(@D) $(call pnr_command,flow/final_timing.tcl,$(@:.rpt=.log)) > /dev/null
	@cat $@

$(ECO_TOP_FINAL)/clocks_%.rpt: $(ECO_TOP_FINAL)/$(TOP).odb $(ECO_TOP_FINAL)/$(TOP).spef $(ECO_PARTITION_VIEWS) \
		flow/$(TOP)/clock_report.tcl flow/$(TOP)/partition_views.tcl
	CORNERS=$* START_DB=$< SDC_FILE=$(TOP_SDC) PARTITION_DIR=$(ECO_PARTITION_DIR) SPEF=$(ECO_TOP_FINAL)/$(TOP).spef \
		REPORT=$@ $(call pnr_command,flow/$(TOP)/clock_report.tcl,$(@:.rpt=.log)) > /dev/null
	@head -n 12 $@ | tail -n 3

$(ECO_TOP)/flat/flat_%.rpt: $(ECO_TOP_FINAL)/$(TOP).odb $(ECO_TOP_FINAL)/$(TOP).spef $(ECO_PIPE_FINAL)/$(PIPE).v \
		$(ECO_PIPE_FINAL)/$(PIPE).spef flow/$(TOP)/flat_timing.tcl
	@mkdir -p $(@D)
	CORNERS=$* STAGE_DIR=$(@D) SDC_FILE=$(TOP_SDC) TOP_NETLIST=$(ECO_TOP_FINAL)/$(TOP).v TOP_SPEF=$(ECO_TOP_FINAL)/$(TOP).spef \
		PARTITION_NETLIST=$(ECO_PIPE_FINAL)/$(PIPE).v PARTITION_SPEF=$(ECO_PIPE_FINAL)/$(PIPE).spef \
		$(call pnr_command,flow/$(TOP)/flat_timing.tcl,$(@:.rpt=.log)) > /dev/null
	@head -n 1 $@

# MASKS
# The metal and via layers on which each level's routing differs from release 1.1's.
eco-masks: $(ECO_PIPE_FINAL)/masks.rpt $(ECO_TOP_FINAL)/masks.rpt
eco-pipe: $(ECO_PIPE_FINAL)/masks.rpt
eco-top: $(ECO_TOP_FINAL)/masks.rpt

$(ECO_PIPE_FINAL)/masks.rpt: $(ECO_PIPE_FINAL)/$(PIPE).def $(PIPE_FINAL)/$(PIPE).def scripts/eco_masks.py
	python3 scripts/eco_masks.py --before $(PIPE_FINAL)/$(PIPE).def --after $< --report $@

$(ECO_TOP_FINAL)/masks.rpt: $(ECO_TOP_FINAL)/$(TOP).def $(TOP_FINAL)/$(TOP).def scripts/eco_masks.py
	python3 scripts/eco_masks.py --before $(TOP_FINAL)/$(TOP).def --after $< --report $@

# CONES
# The registers and ports whose support differs between release 1.1's synthesized netlist and the
# resynthesis, with the cells of each cone. The response error changes its function but not its
# support, so it is listed too.
eco-cones: $(ECO_PIPE)/synth/cones.rpt $(ECO_TOP)/synth/cones.rpt
eco-pipe: $(ECO_PIPE)/synth/cones.rpt
eco-top: $(ECO_TOP)/synth/cones.rpt

$(ECO_PIPE)/synth/cones.rpt: $(PIPE_DIR)/synth/$(PIPE).v $(ECO_PIPE)/synth/$(PIPE).v scripts/eco_cones.py
	python3 scripts/eco_cones.py $(PIPE_DIR)/synth/$(PIPE).v $(ECO_PIPE)/synth/$(PIPE).v --top $(PIPE) \
		--show u_regs.response_error --report $@

$(ECO_TOP)/synth/cones.rpt: $(TOP_DIR)/synth/$(TOP).v $(ECO_TOP)/synth/$(TOP).v $(TOP_PARTITION_DIR)/$(PIPE).lef scripts/eco_cones.py
	python3 scripts/eco_cones.py $(TOP_DIR)/synth/$(TOP).v $(ECO_TOP)/synth/$(TOP).v --top $(TOP) \
		--lef $(TOP_PARTITION_DIR)/$(PIPE).lef --report $@

# PATHS THROUGH THE CHANGE
# The grant-to-verdict slack of release 1.1 and of the change, and the worst paths through the
# patch nets, one corner a session.
eco-paths: $(foreach corner,SS FF,$(ECO_PIPE_FINAL)/paths_$(corner).rpt $(ECO_PIPE)/before/paths_$(corner).rpt)
eco-pipe: eco-paths

$(ECO_PIPE_FINAL)/paths_%.rpt: $(ECO_PIPE_FINAL)/$(PIPE).odb $(ECO_PIPE_FINAL)/$(PIPE).spef $(PIPE_SDC) flow/$(PIPE)/monitor_paths.tcl
	CORNERS=$* START_DB=$< SPEF=$(ECO_PIPE_FINAL)/$(PIPE).spef SDC_FILE=$(PIPE_SDC) REPORT=$@ \
		$(call pnr_command,flow/$(PIPE)/monitor_paths.tcl,$(@:.rpt=.log)) > /dev/null
	@cat $@

$(ECO_PIPE)/before/paths_%.rpt: $(PIPE_FINAL)/$(PIPE).odb $(PIPE_FINAL)/$(PIPE).spef $(PIPE_SDC) flow/$(PIPE)/monitor_paths.tcl
	@mkdir -p $(@D)
	CORNERS=$* START_DB=$< SPEF=$(PIPE_FINAL)/$(PIPE).spef SDC_FILE=$(PIPE_SDC) REPORT=$@ \
		$(call pnr_command,flow/$(PIPE)/monitor_paths.tcl,$(@:.rpt=.log)) > /dev/null
	@cat $@

# PICTURE
# The used spares and every rerouted net of the partition, drawn by OpenROAD from the DEF.
eco-picture: $(ECO_PIPE_FINAL)/monitor.png

$(ECO_PIPE_FINAL)/monitor.png: $(ECO_PIPE_FINAL)/$(PIPE).def $(ECO_PIPE_FINAL)/masks.rpt flow/$(PIPE)/monitor_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< USED=$(ECO_PIPE_FINAL)/spares_used.rpt MASKS=$(ECO_PIPE_FINAL)/masks.rpt IMAGE=$@ \
		openroad -gui -no_splash flow/$(PIPE)/monitor_picture.tcl > $(@:.png=_picture.log) 2>&1
