# EQUIVALENCE OF TWO RELEASES
# $(1) folder, $(2) top, $(3) netlist below the folder, $(4) clock. The job is written and run as
# the netlist's own job is, with the module's clock named.
RELEASE_JOB_TEMPLATE := tools/eqcheck/release_job.yaml.in
release_job_command = sed -e 's|@TOP@|$(2)|g' -e 's|@NETLIST@|$(3)|' -e 's|@CLOCK@|$(4)|' -e 's|@THREADS@|$(THREADS)|' \
	-e 's|@LIBS@|$(foreach lib,$(SYNTH_LIBS),$(lib), )|' $(RELEASE_JOB_TEMPLATE) | sed 's|, \]|]|' > $(1)/job.yaml

# The checker's last line gives its verdict.
release_verdict = tail -n 1 $(1) | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' | cut -c 1-160
