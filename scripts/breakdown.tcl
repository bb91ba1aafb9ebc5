# Writes one line per placed instance of ODB: name, master, area in um2 and the groups the
# breakdown needs (register, clock gate, SRAM, physical). Run by make breakdown.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "instance\tmaster\tarea_um2\tkind"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    set kind physical
  } elseif {[regexp {^ICG} $name]} {
    set kind clock_gate
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind logic
  }
  puts $out "[string map {\\ {}} [$inst getName]]\t$name\t[format %.5f $area]\t$kind"
}
close $out
puts "breakdown: [llength [$block getInsts]] instances written to $::env(OUT)"
