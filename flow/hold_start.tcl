# The hold buffers before the stage's repair, for its count. ORFS sources this hook and the
# stage's POST hook in procedures of their own, so the list is global.
source $::env(RXDFE_FLOW)/hold_buffers.tcl
set ::rxdfe_hold_before [rxdfe_hold_names [ord::get_db_block]]
