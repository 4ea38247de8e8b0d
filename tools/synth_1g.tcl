# Synthesis options of the 1.0 GHz speed grade, on top of the flat synthesis script
#
# The grade's functional constraints give the 1.0 ns clock, from which synthesis
# chooses the form of each addition's carry network. Two options come on top:
# - the estimate of the layout counts the constraints' 5% late derate, so that
#   the paths that layout times with it are built for it;
# - synthesis runs at high effort, which also builds at medium effort and keeps the better.
# The grade sets no define, so the equivalence reference and the grade's design
# file read the same RTL as synthesis.
set_layout_estimate -figures {derate 0.05}
rename synthesize synthesize_at_medium
proc synthesize {args} { synthesize_at_medium -effort high {*}$args }

source tools/synth.tcl
