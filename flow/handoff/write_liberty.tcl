# One corner a session: with several loaded, the fast model takes the slow corner's clock to
# output. The constraints are the resolved functional SDC without its set_driving_cell lines,
# since write_timing_model would count the port driver into every arc, clock insertion too.
set corner $::env(CORNER)
source $::env(RXDFE_ROOT)/scripts/read_libraries.tcl
read_db $::env(ODB)
read_spef $::env(SPEF)

set source [open $::env(SDC)]
set model [open $::env(MODEL_SDC) w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $model $line
}
close $source
close $model
if {!$dropped} {
  error "$::env(SDC) has no set_driving_cell line, so it is not the resolved functional SDC"
}
puts "model constraints: $dropped set_driving_cell lines left out of [file tail $::env(SDC)]"
read_sdc $::env(MODEL_SDC)

set name rxdfe_[string tolower $corner]
write_timing_model -library_name $name -cell_name rxdfe $::env(OUT)
