# Prints the [power] sources for signoff/rxdfe.toml: the feed points of 16 um bump pads on
# a 50 um pitch for each rail, VDD pads at x = 25, 75, 125 and 175 um and VSS pads 25 um
# to their right, in rows at y = 25 to 225 um. Each pad feeds the M9 straps of its net
# that lie under it, at four points 4 um apart.
# Usage: ODB=build/rxdfe/6_final.odb openroad -exit -no_init scripts/power_sources.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc straps {block net_name} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $centres
}

set pad 16.0
set rows {25 75 125 175 225}
foreach {net_name columns} {VDD {25 75 125 175} VSS {50 100 150 200}} {
  set points {}
  foreach column $columns {
    foreach row $rows {
      set found 0
      foreach strap [straps $block $net_name] {
        lassign $strap x y_min y_max
        set x_um [expr {double($x) / $dbu}]
        if {abs($x_um - $column) > $pad / 2} continue
        foreach offset {-6 -2 2 6} {
          set y [expr {$row + $offset}]
          if {$y * $dbu < $y_min || $y * $dbu > $y_max} continue
          lappend points [format {["M9", %.3f, %.1f]} $x_um $y]
          incr found
        }
      }
      if {!$found} { error "no $net_name strap under the pad at ($column, $row)" }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
