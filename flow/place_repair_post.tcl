source $::env(RXDFE_FLOW)/connect.tcl

set line [rxdfe_hold_line [ord::get_db_block] $::rxdfe_hold_before]
puts "place: $line"
set file [open $::env(REPORTS_DIR)/3_6_hold.txt w]
puts $file $line
close $file
