# METAL CHANGE
# A change made in wires and vias alone on release 2.0's final layouts, for a revision that keeps the
# base layers. No change is loaded: a change brings its RTL, bench and model as patches in
# CHANGE_PATCHES, a script of edits for each level that it alters (CHANGE_PIPE_SCRIPT,
# CHANGE_TOP_SCRIPT), and sign-off configurations with a [frozen] table that starts from the final
# DEFs. flow/metal_change.tcl runs a level's script between reading the final database and routing
# the changed nets with every other net held; flow/metal_eco.tcl has the spare table, the routing,
# the chain splice and the revision move. The plan's section on metal changes says how to use it.
CHANGE := $(BUILD)/change
CHANGE_SRC := $(CHANGE)/src
CHANGE_PATCHES ?=
CHANGE_PIPE_SCRIPT ?=
CHANGE_TOP_SCRIPT ?=
CHANGE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv))

.PHONY: change-src change-synth change-pipe change-top change-masks change-cones change-loaded
change-loaded:
	@test -n "$(CHANGE_PIPE_SCRIPT)$(CHANGE_TOP_SCRIPT)" || { \
		echo "no metal change is loaded: give CHANGE_PIPE_SCRIPT or CHANGE_TOP_SCRIPT, and CHANGE_PATCHES"; exit 1; }
	@for file in $(CHANGE_PATCHES) $(CHANGE_PIPE_SCRIPT) $(CHANGE_TOP_SCRIPT); do \
		test -f $$file || { echo "$$file is missing"; exit 1; }; done

change-src: $(CHANGE_SRC)/applied

$(eval $(call content_stamp,$(CHANGE_SRC)/inputs.sha256,$(CHANGE_PATCHES) $(CHANGE_SOURCES),patch))

$(CHANGE_SRC)/applied: $(CHANGE_SRC)/inputs.sha256
	rm -rf $(CHANGE_SRC)/rtl $(CHANGE_SRC)/tb $(CHANGE_SRC)/model
	mkdir -p $(CHANGE_SRC)/tb
	cp -r rtl model $(CHANGE_SRC)/
	cp -r tb/*.sv tb/models $(CHANGE_SRC)/tb/
	for patch in $(CHANGE_PATCHES); do patch --quiet --batch -p1 -d $(CHANGE_SRC) < $$patch || exit 1; done
	touch $@

# RESYNTHESIS
# The changed RTL as the ordinary flow synthesizes it. The changed layout is proved against this
# netlist, and its cones show which registers the change reaches.
CHANGE_PIPE := $(CHANGE)/$(PIPE)
CHANGE_TOP := $(CHANGE)/$(TOP)
CHANGE_PIPE_RTL := $(CHANGE_SRC)/rtl/irl_pkg.sv $(CHANGE_SRC)/rtl/irl_pipe.sv
CHANGE_TOP_RTL = $(patsubst rtl/%,$(CHANGE_SRC)/rtl/%,$(TOP_RTL))

change-synth: $(CHANGE_PIPE)/synth/$(PIPE).v $(CHANGE_TOP)/synth/$(TOP).v

$(eval $(call content_stamp,$(CHANGE_PIPE)/synth/inputs.sha256,$(CHANGE_SRC)/applied $(CHANGE_PATCHES) $(CHANGE_SOURCES) \
	tools/synth.tcl $(PIPE_SDC),$(SYNTH_VERSION)))

$(CHANGE_PIPE)/synth/$(PIPE).v: $(CHANGE_PIPE)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_TOP=$(PIPE) SYNTH_DIR=$(@D) SYNTH_SDC=$(PIPE_SDC) SYNTH_SOURCES="$(CHANGE_PIPE_RTL)" SYNTH_LIBRARY_DIR=$(CHANGE_SRC)/rtl \
		SYNTH_LIBS="$(SYNTH_LIBS)" $(synth_command) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/flavors.rpt

# The partition is the same black box as in the final top, known by its slow view.
$(eval $(call content_stamp,$(CHANGE_TOP)/synth/inputs.sha256,$(CHANGE_SRC)/applied $(CHANGE_PATCHES) $(CHANGE_SOURCES) \
	tools/synth.tcl $(TOP_SDC) $(TOP_PARTITION_DIR)/$(PIPE)_SS.lib,$(SYNTH_VERSION)))

$(CHANGE_TOP)/synth/$(TOP).v: $(CHANGE_TOP)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(@D) SYNTH_SDC=$(TOP_SDC) SYNTH_SOURCES="$(CHANGE_TOP_RTL)" \
		SYNTH_LIBS="$(SYNTH_LIBS) $(TOP_PARTITION_DIR)/$(PIPE)_SS.lib" \
		$(synth_command) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/flavors.rpt

# PARTITION
# From the final partition: the change script's edits on spares, routed with every other net held,
# then extracted, timed, streamed and abstracted as the final partition is.
CHANGE_PIPE_FINAL := $(CHANGE_PIPE)/final
CHANGE_FLOW := flow/metal_eco.tcl flow/metal_change.tcl
# $(1) level, $(2) start database, $(3) change script, $(4) stage folder
change_command = LEVEL=$(1) STAGE_DIR=$(4) START_DB=$(2) CHANGE_SCRIPT=$(3) \
	$(call pnr_command,flow/metal_change.tcl,$(4)/change.log) > /dev/null

change-pipe: change-loaded $(CHANGE_PIPE_FINAL)/$(PIPE).gds $(foreach corner,SS FF,$(CHANGE_PIPE_FINAL)/timing_$(corner).rpt) \
	$(CHANGE_PIPE)/abstract/$(PIPE).lef $(foreach corner,$(PIPE_CORNERS),$(CHANGE_PIPE)/abstract/$(PIPE)_$(corner).lib)

$(eval $(call content_stamp,$(CHANGE_PIPE_FINAL)/inputs.sha256,$(PIPE_FINAL)/$(PIPE).odb $(PIPE_FLOW) $(CHANGE_FLOW) \
	$(CHANGE_PIPE_SCRIPT),$(PNR_VERSION)))

$(CHANGE_PIPE_FINAL)/$(PIPE).odb: $(CHANGE_PIPE_FINAL)/inputs.sha256
	@test -n "$(CHANGE_PIPE_SCRIPT)" || { echo "no partition change is loaded: give CHANGE_PIPE_SCRIPT"; exit 1; }
	$(call change_command,$(PIPE),$(PIPE_FINAL)/$(PIPE).odb,$(CHANGE_PIPE_SCRIPT),$(@D))
	@grep -h "^change:" $(@D)/change.log

$(CHANGE_PIPE_FINAL)/$(PIPE).def $(CHANGE_PIPE_FINAL)/$(PIPE).v: $(CHANGE_PIPE_FINAL)/$(PIPE).odb

$(eval $(call content_stamp,$(CHANGE_PIPE_FINAL)/extract.sha256,$(CHANGE_PIPE_FINAL)/$(PIPE).def $(PIPE_FLOW) flow/extract.tcl,$(EXTRACT_VERSION)))

$(CHANGE_PIPE_FINAL)/$(PIPE).spef: $(CHANGE_PIPE_FINAL)/extract.sha256
	$(call extract_command,$(CHANGE_PIPE_FINAL)/$(PIPE).def,$@)

$(foreach corner,SS FF,$(eval $(call content_stamp,$(CHANGE_PIPE_FINAL)/timing_$(corner).sha256,$(CHANGE_PIPE_FINAL)/$(PIPE).odb \
	$(CHANGE_PIPE_FINAL)/$(PIPE).spef $(PIPE_SDC) $(PIPE_FLOW) flow/final_timing.tcl,$(PNR_VERSION))))

$(CHANGE_PIPE_FINAL)/timing_%.rpt: $(CHANGE_PIPE_FINAL)/timing_%.sha256
	LEVEL=$(PIPE) CORNERS=$* START_DB=$(CHANGE_PIPE_FINAL)/$(PIPE).odb SPEF=$(CHANGE_PIPE_FINAL)/$(PIPE).spef SDC_FILE=$(PIPE_SDC) \
		REPORT_DIR=$(@D) $(call pnr_command,flow/final_timing.tcl,$(@:.rpt=.log)) > /dev/null
	@cat $@

$(CHANGE_PIPE_FINAL)/$(PIPE).gds: $(CHANGE_PIPE_FINAL)/$(PIPE).def flow/$(PIPE)/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ TOP=$(PIPE) $(KLAYOUT_PYTHON) flow/$(PIPE)/merge_gds.py \
		> $(@D)/merge_gds.log 2>&1 || { tail -n 5 $(@D)/merge_gds.log; exit 1; }
	@tail -n 1 $(@D)/merge_gds.log

$(eval $(call content_stamp,$(CHANGE_PIPE)/abstract/inputs.sha256,$(CHANGE_PIPE_FINAL)/$(PIPE).odb $(CHANGE_PIPE_FINAL)/$(PIPE).spef \
	$(PIPE_SDC_ALL) $(PIPE_FLOW) flow/$(PIPE)/abstract.tcl,$(PNR_VERSION)))

$(CHANGE_PIPE)/abstract/$(PIPE)_%.lib: $(CHANGE_PIPE)/abstract/inputs.sha256
	START_DB=$(CHANGE_PIPE_FINAL)/$(PIPE).odb SPEF=$(CHANGE_PIPE_FINAL)/$(PIPE).spef SDC_FILE=$(PIPE_SDC) CORNERS=$* VIEW=$@ \
		$(call pnr_command,flow/$(PIPE)/abstract.tcl,$(@:.lib=.log)) > /dev/null

$(CHANGE_PIPE)/abstract/$(PIPE).lef: $(CHANGE_PIPE)/abstract/$(PIPE)_TT.lib

# TOP
# The top's change on its final database, timed with the changed partition's views where the
# partition changed, and with the final ones where it did not.
CHANGE_TOP_FINAL := $(CHANGE_TOP)/final
CHANGE_PARTITION_DIR := $(if $(CHANGE_PIPE_SCRIPT),$(CHANGE_PIPE)/abstract,$(TOP_PARTITION_DIR))
CHANGE_PIPE_LAYOUT := $(if $(CHANGE_PIPE_SCRIPT),$(CHANGE_PIPE_FINAL),$(PIPE_FINAL))
CHANGE_PARTITION_VIEWS = $(CHANGE_PARTITION_DIR)/$(PIPE).lef $(foreach corner,SS TT FF,$(CHANGE_PARTITION_DIR)/$(PIPE)_$(corner).lib)

change-top: change-loaded $(CHANGE_TOP_FINAL)/$(TOP).gds $(foreach corner,SS FF,$(CHANGE_TOP_FINAL)/timing_$(corner).rpt \
	$(CHANGE_TOP_FINAL)/clocks_$(corner).rpt $(CHANGE_TOP)/flat/flat_$(corner).rpt)

$(eval $(call content_stamp,$(CHANGE_TOP_FINAL)/inputs.sha256,$(TOP_FINAL)/$(TOP).odb $(TOP_FLOW) $(CHANGE_FLOW) \
	$(CHANGE_TOP_SCRIPT),$(PNR_VERSION)))

$(CHANGE_TOP_FINAL)/$(TOP).odb: $(CHANGE_TOP_FINAL)/inputs.sha256
	@test -n "$(CHANGE_TOP_SCRIPT)" || { echo "no top change is loaded: give CHANGE_TOP_SCRIPT"; exit 1; }
	$(call change_command,$(TOP),$(TOP_FINAL)/$(TOP).odb,$(CHANGE_TOP_SCRIPT),$(@D))
	@grep -h "^change:" $(@D)/change.log

$(CHANGE_TOP_FINAL)/$(TOP).def $(CHANGE_TOP_FINAL)/$(TOP).v: $(CHANGE_TOP_FINAL)/$(TOP).odb

$(eval $(call content_stamp,$(CHANGE_TOP_FINAL)/extract.sha256,$(CHANGE_TOP_FINAL)/$(TOP).def $(CHANGE_PARTITION_DIR)/$(PIPE).lef \
	$(TOP_FLOW) flow/extract.tcl,$(EXTRACT_VERSION)))

$(CHANGE_TOP_FINAL)/$(TOP).spef: $(CHANGE_TOP_FINAL)/extract.sha256
	$(call extract_command,$(CHANGE_TOP_FINAL)/$(TOP).def,$@,PARTITION_LEF=$(CHANGE_PARTITION_DIR)/$(PIPE).lef)

$(CHANGE_TOP_FINAL)/$(TOP).gds: $(CHANGE_TOP_FINAL)/$(TOP).odb $(CHANGE_PARTITION_DIR)/$(PIPE).lef $(CHANGE_PIPE_LAYOUT)/$(PIPE).gds \
		flow/$(TOP)/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHANGE_TOP_FINAL)/$(TOP).def GDS=$@ PARTITION_LEF=$(CHANGE_PARTITION_DIR)/$(PIPE).lef \
		PARTITION_GDS=$(CHANGE_PIPE_LAYOUT)/$(PIPE).gds $(KLAYOUT_PYTHON) flow/$(TOP)/merge_gds.py \
		> $(@D)/merge_gds.log 2>&1 || { tail -n 5 $(@D)/merge_gds.log; exit 1; }
	@tail -n 1 $(@D)/merge_gds.log

$(foreach corner,SS FF,$(eval $(call content_stamp,$(CHANGE_TOP_FINAL)/timing_$(corner).sha256,$(CHANGE_TOP_FINAL)/$(TOP).odb \
	$(CHANGE_TOP_FINAL)/$(TOP).spef $(TOP_SDC) $(TOP_FLOW) $(CHANGE_PARTITION_VIEWS) flow/final_timing.tcl,$(PNR_VERSION))))

$(CHANGE_TOP_FINAL)/timing_%.rpt: $(CHANGE_TOP_FINAL)/timing_%.sha256
	LEVEL=$(TOP) CORNERS=$* START_DB=$(CHANGE_TOP_FINAL)/$(TOP).odb SPEF=$(CHANGE_TOP_FINAL)/$(TOP).spef SDC_FILE=$(TOP_SDC) \
		PARTITION_DIR=$(CHANGE_PARTITION_DIR) REPORT_DIR=$(@D) $(call pnr_command,flow/final_timing.tcl,$(@:.rpt=.log)) > /dev/null
	@cat $@

$(CHANGE_TOP_FINAL)/clocks_%.rpt: $(CHANGE_TOP_FINAL)/$(TOP).odb $(CHANGE_TOP_FINAL)/$(TOP).spef $(CHANGE_PARTITION_VIEWS) \
		flow/$(TOP)/clock_report.tcl flow/$(TOP)/partition_views.tcl
	CORNERS=$* START_DB=$< SDC_FILE=$(TOP_SDC) PARTITION_DIR=$(CHANGE_PARTITION_DIR) SPEF=$(CHANGE_TOP_FINAL)/$(TOP).spef \
		REPORT=$@ $(call pnr_command,flow/$(TOP)/clock_report.tcl,$(@:.rpt=.log)) > /dev/null
	@head -n 12 $@ | tail -n 3

$(CHANGE_TOP)/flat/flat_%.rpt: $(CHANGE_TOP_FINAL)/$(TOP).odb $(CHANGE_TOP_FINAL)/$(TOP).spef $(CHANGE_PIPE_LAYOUT)/$(PIPE).v \
		$(CHANGE_PIPE_LAYOUT)/$(PIPE).spef flow/$(TOP)/flat_timing.tcl
	@mkdir -p $(@D)
	CORNERS=$* STAGE_DIR=$(@D) SDC_FILE=$(TOP_SDC) TOP_NETLIST=$(CHANGE_TOP_FINAL)/$(TOP).v TOP_SPEF=$(CHANGE_TOP_FINAL)/$(TOP).spef \
		PARTITION_NETLIST=$(CHANGE_PIPE_LAYOUT)/$(PIPE).v PARTITION_SPEF=$(CHANGE_PIPE_LAYOUT)/$(PIPE).spef \
		$(call pnr_command,flow/$(TOP)/flat_timing.tcl,$(@:.rpt=.log)) > /dev/null
	@head -n 1 $@

# MASKS
# The metal and via layers on which each level's routing differs from the final layout's.
change-masks: $(if $(CHANGE_PIPE_SCRIPT),$(CHANGE_PIPE_FINAL)/masks.rpt) $(if $(CHANGE_TOP_SCRIPT),$(CHANGE_TOP_FINAL)/masks.rpt)

$(CHANGE_PIPE_FINAL)/masks.rpt: $(CHANGE_PIPE_FINAL)/$(PIPE).def $(PIPE_FINAL)/$(PIPE).def scripts/eco_masks.py
	python3 scripts/eco_masks.py --before $(PIPE_FINAL)/$(PIPE).def --after $< --report $@

$(CHANGE_TOP_FINAL)/masks.rpt: $(CHANGE_TOP_FINAL)/$(TOP).def $(TOP_FINAL)/$(TOP).def scripts/eco_masks.py
	python3 scripts/eco_masks.py --before $(TOP_FINAL)/$(TOP).def --after $< --report $@

# CONES
# The registers and ports whose support differs between the final synthesized netlist and the
# resynthesis, with the cells of each cone.
change-cones: $(CHANGE_PIPE)/synth/cones.rpt $(CHANGE_TOP)/synth/cones.rpt

$(CHANGE_PIPE)/synth/cones.rpt: $(PIPE_DIR)/synth/$(PIPE).v $(CHANGE_PIPE)/synth/$(PIPE).v scripts/eco_cones.py
	python3 scripts/eco_cones.py $(PIPE_DIR)/synth/$(PIPE).v $(CHANGE_PIPE)/synth/$(PIPE).v --top $(PIPE) --report $@

$(CHANGE_TOP)/synth/cones.rpt: $(TOP_DIR)/synth/$(TOP).v $(CHANGE_TOP)/synth/$(TOP).v $(TOP_PARTITION_DIR)/$(PIPE).lef scripts/eco_cones.py
	python3 scripts/eco_cones.py $(TOP_DIR)/synth/$(TOP).v $(CHANGE_TOP)/synth/$(TOP).v --top $(TOP) \
		--lef $(TOP_PARTITION_DIR)/$(PIPE).lef --report $@
