# fan-in cones of the changed registers in the patched netlist
# Written as one line a cell, so that the ECO session can copy them into release 1.2's
# database. A cone stops at register, latch, clock gate and macro outputs and at ports; those
# are named by instance and pin (or port), since gate and net names of the two netlists differ.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_verilog $::env(NETLIST)
link_design rxdfe

set block [ord::get_db_block]
set boundary {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)}

# changed registers
# The database escapes brackets in names, and the patterns are matched without the escapes.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $boundary [[$inst getMaster] getName]]} continue
  foreach pattern [split $::env(REGISTERS)] {
    if {[string match $pattern $name]} {
      lappend registers $inst
      break
    }
  }
}
puts "cones: [llength $registers] changed registers"
if {[llength $registers] != $::env(REGISTER_COUNT)} {
  error "cones: [llength $registers] registers match, $::env(REGISTER_COUNT) expected"
}

# Names the source of a net: a boundary pin, a port or a cone gate's output net.
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp $::boundary [[$inst getMaster] getName]]} {
      return [list pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    return [list gate [$net getName] $inst]
  }
  error "cones: net [$net getName] has no driver"
}

# walk back from each D pin
set cells [dict create]
set lines {}
set stack {}
foreach register $registers {
  set d [$register findITerm D]
  set source [source_of [$d getNet]]
  lappend lines [list d [$register getName] {*}[lrange $source 0 1]]
  if {[lindex $source 0] eq "gate"} { lappend stack [lindex $source 2] }
}
while {[llength $stack]} {
  set inst [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $cells [$inst getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend pins $pin out [[$iterm getNet] getName]
      continue
    }
    set source [source_of [$iterm getNet]]
    lappend pins $pin {*}[lrange $source 0 1]
    if {[lindex $source 0] eq "gate"} { lappend stack [lindex $source 2] }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

set file [open $::env(OUT) w]
foreach line $lines { puts $file $line }
dict for {name cell} $cells {
  puts $file [list cell $name {*}$cell]
}
close $file

set leaves [dict create]
dict for {name cell} $cells {
  foreach {pin kind source} [lindex $cell 1] {
    if {$kind in {pin port}} { dict set leaves $source $kind }
  }
}
puts "cones: [dict size $cells] gates, [dict size $leaves] boundary pins and ports"
