# Not used by the flow yet: release 1.0 (run r11) was routed without decap cells. Wiring with
# the next run: PRE_DETAIL_ROUTE_TCL = decap.tcl and PRE_FILLCELL_TCL = fillcell_pre.tcl in
# flow/backend.mk (RXDFE_DECAP_SHARE 0.5, RXDFE_DECAP_MIN_GAP 8), both in the Makefile's
# ROUTE_INPUTS, and the ECO's fill removal taught to keep cells named decap_*.
# The fill after detailed routing takes plain filler cells only: decap cells placed on a
# routed block short their M1 to the routed wires. The decap cells went in before detailed
# routing (decap.tcl).
set ::env(FILL_CELLS) [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
if {[llength $::env(FILL_CELLS)] == 0} { error "fill: FILL_CELLS names no FILLER cell" }
