# Synthesis with the stages that guide equivalence

# Run the flow's synthesis script unchanged, with -stages added to its synthesize call. The
# stages do not change the netlist, which make compares with the flow's own.
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize -stages $::env(FLOW_STAGES) {*}$args
}
source tools/synth.tcl
