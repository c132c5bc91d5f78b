# Synthesis runs again with its inner stages written, as hints for the check. The same inputs give
# the flow's netlist byte for byte, so the stages fit the netlist that was placed.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::env(STAGES_DIR) {*}$args
}
source $::env(ROOT)/tools/synth.tcl
