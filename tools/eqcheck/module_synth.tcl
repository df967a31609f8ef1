set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# CELLS AND REGISTERS
# The settings of tools/synth.tcl, so that a module is built here as it is in the partition.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The modules of SYNTH_BLACKBOXES stay instances. A box with parameters is named by their values, as
# the reference names it, so that a box given other values on the other side does not match.
set options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl -top $top -boxes_by_parameters {*}$options {*}$::env(SYNTH_SOURCES)
link_design $top

# CLOCKS
foreach {clock period} $::env(SYNTH_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}

# SYNTHESIS
# Clock gating stays off (ICG* is barred above). A netlist with inferred gates would need the hints of
# the gating run and clock_gates: as_enables in the job, while the RTL holds only the enables.
# SYNTH_WORDS, where set, names the word-level netlist that a control proof takes as its reference.
if {[info exists ::env(SYNTH_WORDS)] && $::env(SYNTH_WORDS) ne ""} {
  synthesize -stages $out/stages -words $::env(SYNTH_WORDS)
} else {
  synthesize -stages $out/stages
}
write_netlist $out/$top.v
