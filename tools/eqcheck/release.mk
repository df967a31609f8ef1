# EQUIVALENCE OF TWO RELEASES
# A module of one release is synthesized by module_synth.tcl, with the environment that the caller
# sets, and proved against the reference of the other release's RTL.
release_synth_command = $(SYNTH_TOOL) tools/eqcheck/module_synth.tcl

# $(1) top, $(2) output, $(3) sources, $(4) modules kept as black boxes, $(5) parameters of the top.
# Boxes are named by their parameters, as synthesis names them.
release_reference_command = $(call equiv_reference_command,$(1),$(2),--boxes-by-parameters \
	$(foreach module,$(4),--blackbox $(module)) $(foreach parameter,$(5),-G "$(parameter)") $(3),)

# JOBS BY KIND
# registers: mode replace, where the checker relates the registers of both sides by name or
# behaviour. The control rule gives no answer for a module with several clocks there, so it is
# turned off, and glitches on that module's clocks and resets go unchecked.
# outputs: mode reset from the reset port held low, registers free, for modules whose registers may
# hold other values than the reference's.
# controls: registers paired by name against the word-level netlist that synthesis writes of the
# reference release (in/words.v), with controls: plain and the control rule on for every clock.
RELEASE_JOB_TEMPLATE := tools/eqcheck/release_job.yaml.in
RELEASE_JOB_TEMPLATE_registers := $(RELEASE_JOB_TEMPLATE)
RELEASE_JOB_TEMPLATE_outputs := tools/eqcheck/release_outputs_job.yaml.in
RELEASE_JOB_TEMPLATE_controls := tools/eqcheck/release_controls_job.yaml.in

# $(1) folder, $(2) top, $(3) netlist below the folder, $(4) clocks, $(5) kind, $(6) reset port, active
# low, $(7) edges that it is held
release_job_command = sed -e 's|@TOP@|$(2)|g' -e 's|@NETLIST@|$(3)|' -e "s|@CLOCKS@|$(foreach clock,$(4),'$(clock)',)|" \
	-e 's|@CONTROL_RULE@|$(if $(filter registers,$(5)),$(if $(word 2,$(4)),off,on),on)|' -e 's|@THREADS@|$(THREADS)|' \
	-e 's|@RESET@|$(6)|' -e 's|@RESET_CYCLES@|$(7)|' \
	-e 's|@LIBS@|$(foreach lib,$(SYNTH_LIBS),$(lib), )|' $(RELEASE_JOB_TEMPLATE_$(5)) | sed 's|, *\]|]|' > $(1)/job.yaml

# The checker's last line gives its verdict.
release_verdict = tail -n 1 $(1) | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' | cut -c 1-160

# FINDINGS
# Each prints the finding of log $(1) on register or port $(2), or nothing. The first is the end of a
# registers proof on a register that parts in a state the netlist can reach, the second a difference
# at an output, the third a clock, clear or preset of the netlist that is not plain.
release_register_parted = grep -o "$(2)[^ ]* differs whatever value an x takes, in a state that the candidate can come to" $(1) | head -n 1
release_port_differs = grep -o "Found difference for PO: $(2)[^ ]*" $(1) | head -n 1
release_control_refused = grep -o "candidate-controls-not-plain $(2)[^ ]* does not come from one input that is no clock" $(1) | head -n 1

# INPUTS HELD
# $(1) folder, $(2) inputs held, each as name=value. They go into the job that release_job_command
# wrote, and a pass names them.
release_constants_command = test -z "$(strip $(2))" || echo "constants: {$(foreach constant,$(2),'$(word \
	1,$(subst =, ,$(constant)))': $(word 2,$(subst =, ,$(constant))),)}" | sed 's/,}$$/}/' >> $(1)/job.yaml

# The finding of log $(1) where input $(2), held, still reaches the clear or preset of register $(3)
# in the netlist and not in the reference, or nothing
release_control_hazard = grep -o "control-hazard $(2) reaches $(3)[^ ]* or preset, which it does not in the golden" $(1) | head -n 1
