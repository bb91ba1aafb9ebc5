# The abstract is read into an empty session with the technology alone and held to the
# pin table written from the database.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

set misses 0
proc judge {condition message} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr misses
  }
}

set master [[ord::get_db] findMaster rxdfe]
if {$master eq "NULL"} {
  puts "FAIL: [file tail $::env(LEF)] has no macro rxdfe"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set um [expr {1.0 / $dbu}]

# outline
set source [open $::env(DESIGN)]
regexp {"die_um": \[([^\]]*)\]} [read $source] -> die
close $source
lassign [split [string map {" " ""} $die] ,] die_x0 die_y0 die_x1 die_y1
set width [expr {[$master getWidth] * $um}]
set height [expr {[$master getHeight] * $um}]
judge {abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001} \
  [format "outline %.3f x %.3f um, class %s" $width $height [$master getType]]

# pins, against the database's table
set expected [dict create]
set source [open $::env(PINS)]
gets $source
while {[gets $source line] >= 0} {
  lassign [split $line ,] name direction use edge layer x0 y0 x1 y1
  dict lappend expected $name [list $layer $x0 $y0 $x1 $y1]
  dict set uses $name $use
  dict set edges $name $edge
}
close $source

set found [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend found [$mterm getName] [list [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value * $um}] }]]
    }
  }
}
set missing {}
set differing {}
dict for {name shapes} $expected {
  if {![dict exists $found $name]} {
    lappend missing $name
  } elseif {[lsort [dict get $found $name]] ne [lsort $shapes]} {
    lappend differing $name
  }
}
set extra [lmap name [dict keys $found] { if {[dict exists $expected $name]} continue; set name }]
set signals [llength [lmap name [dict keys $expected] { if {[dict get $uses $name] ne "signal"} continue; set name }]]
judge {![llength $missing] && ![llength $differing] && ![llength $extra]} \
  "$signals signal pins on their edge and layer as in the database\
  (missing: [join [lrange $missing 0 4] ", "]; differing: [join [lrange $differing 0 4] ", "];\
  extra: [join [lrange $extra 0 4] ", "])"
set outside {}
dict for {name shapes} $found {
  if {![dict exists $uses $name] || [dict get $uses $name] ne "signal"} continue
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set inside [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $width + 0.0005 && $y1 <= $height + 0.0005}]
    set touching [expr {$x0 == 0 || $y0 == 0 || abs($x1 - $width) < 0.0005 || abs($y1 - $height) < 0.0005}]
    if {!$inside || !$touching} { lappend outside $name }
  }
}
judge {![llength $outside]} "signal pins inside the outline, each with one end on its edge\
  ([llength $outside] not: [join [lrange $outside 0 4] ", "])"
foreach edge {west east north south} {
  set names [lmap name [dict keys $expected] {
    if {[dict get $edges $name] ne $edge || ![dict exists $found $name]} continue
    set name
  }]
  set layers [lsort -unique [lmap name $names { lindex [dict get $found $name] 0 0 }]]
  puts "  $edge: [llength $names] pins on $layers"
}

# supply pins
foreach net {VDD VSS} {
  set shapes [expr {[dict exists $found $net] ? [dict get $found $net] : {}}]
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  judge {[llength $shapes] > 0 && "M9" in $layers} "$net: [llength $shapes] pin shapes on $layers"
  if {"M8" ni $layers} {
    puts "note: $net has no pin on M8; the database's supply pins are its M9 straps"
  }
}

# obstructions
set covered [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    dict set covered $layer 1
  } else {
    dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0}]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  judge {[dict exists $covered $layer] && [dict get $covered $layer]} "$layer obstructed over the whole outline"
}
puts "  obstructions on [lsort -dictionary [dict keys $covered]]"

if {$misses} {
  puts "lef read back: FAIL, $misses misses"
  exit 1
}
puts "lef read back: pass"
