# The fill after detailed routing takes plain filler cells only: decap cells placed on a
# routed block short their M1 to the routed wires. The decap cells went in before detailed
# routing (decap.tcl).
set ::env(FILL_CELLS) [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
if {[llength $::env(FILL_CELLS)] == 0} { error "fill: FILL_CELLS names no FILLER cell" }
