# TOOL NAMES
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# SYNTHESIS
# The script takes its inputs from the environment that the Makefile exports.
synth_command = $(SYNTH_TOOL) tools/synth.tcl

# SIMULATION
# $(1) file list, $(2) top, $(3) seed
sim_command = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# LAYOUT
# $(1) script, $(2) log file
pnr_command = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# EQUIVALENCE REFERENCE
# $(1) top, $(2) output, $(3) sources, $(4) ports that the netlist changes
equiv_reference_command = $(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) \
	$(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) \
	--findings $(2).findings -o $(2) $(3)

# EQUIVALENCE CHECK
# $(1) folder, $(2) top, $(3) netlist below the folder. The job is written from the template and
# run in the real folder, because the checker refuses paths through links.
EQUIV_JOB_TEMPLATE := tools/eqcheck/job.yaml.in
equiv_job_command = sed -e 's|@TOP@|$(2)|g' -e 's|@NETLIST@|$(3)|' -e 's|@THREADS@|$(THREADS)|' \
	-e 's|@LIBS@|$(foreach lib,$(SYNTH_LIBS),$(lib), )|' $(EQUIV_JOB_TEMPLATE) | sed 's|, \]|]|' > $(1)/job.yaml
equiv_command = cd $(1) && $(EQUIV_TOOL) --config job.yaml

# Libraries that synthesis and the reference read, threshold by threshold.
SYNTH_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2[12]*.lib*)) \
	$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2[12]*.lib*)) \
	$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2[12]*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# TOOL VERSIONS
# Part of every stage's input hash, so a new tool reruns the stages that it drives.
tool_version = $(shell $(1) --version 2>/dev/null | head -n 1)
SYNTH_VERSION := $(call tool_version,$(SYNTH_TOOL))
PNR_VERSION := $(call tool_version,$(PNR_TOOL))
EQUIV_VERSION := $(call tool_version,$(EQUIV_TOOL))

# EQUIVALENCE OF TWO RELEASES
include tools/eqcheck/release.mk
