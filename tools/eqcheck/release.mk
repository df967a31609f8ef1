# EQUIVALENCE OF TWO RELEASES
# A module of one release is synthesized by module_synth.tcl, with the environment that the caller
# sets, and proved against the reference of the other release's RTL.
release_synth_command = $(SYNTH_TOOL) tools/eqcheck/module_synth.tcl

# $(1) top, $(2) output, $(3) sources, $(4) modules kept as black boxes, $(5) parameters of the top.
# Boxes are named by their parameters, as synthesis names them.
release_reference_command = $(call equiv_reference_command,$(1),$(2),--boxes-by-parameters \
	$(foreach module,$(4),--blackbox $(module)) $(foreach parameter,$(5),-G "$(parameter)") $(3),)

# $(1) folder, $(2) top, $(3) netlist below the folder, $(4) clocks. The job is written and run as
# the netlist's own job is. The control rule gives no answer for a module with several clocks, so it
# is turned off there, and glitches on that module's clocks and resets go unchecked.
RELEASE_JOB_TEMPLATE := tools/eqcheck/release_job.yaml.in
release_job_command = sed -e 's|@TOP@|$(2)|g' -e 's|@NETLIST@|$(3)|' -e "s|@CLOCKS@|$(foreach clock,$(4),'$(clock)',)|" \
	-e 's|@CONTROL_RULE@|$(if $(word 2,$(4)),off,on)|' -e 's|@THREADS@|$(THREADS)|' \
	-e 's|@LIBS@|$(foreach lib,$(SYNTH_LIBS),$(lib), )|' $(RELEASE_JOB_TEMPLATE) | sed 's|, *\]|]|' > $(1)/job.yaml

# The checker's last line gives its verdict.
release_verdict = tail -n 1 $(1) | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' | cut -c 1-160
