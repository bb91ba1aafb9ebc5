# Shares tie cells among the constant loads of a placed block and returns a line of figures.
# Every load is tied by a cell of its value within distance um of it (Manhattan), and no
# tie serves more than fanout loads. Buffers and inverters behind a tie are removed and
# their loads tied directly, since repair skips constant nets (one INVx1 drove 46 inputs at
# 424 ps in run r14). With regroup 0 the loads that already hang on a tie keep it, and only
# the loads behind removed gates get new cells.
proc rxdfe_share_ties {block prefix distance fanout regroup} {
  set dbu [$block getDefUnits]
  set database [$block getDataBase]
  set masters [dict create 0 [$database findMaster TIELOx1_ASAP7_75t_L] 1 [$database findMaster TIEHIx1_ASAP7_75t_L]]
  set pins [dict create 0 L 1 H]

  # constant nets and their loads
  set ties {}
  set pending {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)} $master -> kind]} continue
    lappend ties $inst
    set net [[$inst findITerm [expr {$kind eq "HI" ? "H" : "L"}]] getNet]
    if {$net ne "NULL"} { lappend pending [list $net [expr {$kind eq "HI"}] 1] }
  }
  set loads {}
  set gates {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net value direct
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [expr {[regexp {^(INV|BUF)} [[$inst getMaster] getName] kind] ? [[$inst findITerm Y] getNet] : "NULL"}]
      if {$output ne "NULL" && ![llength [$output getBTerms]] && ![$inst isDoNotTouch] && ![$output isDoNotTouch]} {
        lappend gates $inst
        lappend pending [list $output [expr {$value ^ ($kind eq "INV")}] 0]
        continue
      }
      if {[$inst isDoNotTouch] || [$net isDoNotTouch] || ($direct && !$regroup)} continue
      lappend loads [list $iterm $value]
    }
  }

  # Loads are gathered in squares of half the distance, which puts every load of a square
  # within the distance of their centroid, and a full square is cut into strips along x.
  set side [expr {$distance * $dbu / 2}]
  set groups [dict create]
  foreach entry $loads {
    lassign $entry iterm value
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [list $value [expr {int($x / $side)}] [expr {int($y / $side)}]] [list $iterm $x $y]
  }
  set core [$block getCoreArea]
  set created 0
  set widest 0
  set farthest 0
  dict for {key members} $groups {
    set value [lindex $key 0]
    set master [dict get $masters $value]
    set members [lsort -integer -index 1 $members]
    set parts [expr {([llength $members] + $fanout - 1) / $fanout}]
    for {set part 0} {$part < $parts} {incr part} {
      set share [lrange $members [expr {$part * [llength $members] / $parts}] \
        [expr {($part + 1) * [llength $members] / $parts - 1}]]
      set sx 0
      set sy 0
      foreach member $share {
        lassign $member iterm x y
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $share]}]
      set cy [expr {$sy / [llength $share]}]
      set name ${prefix}_$created
      set tie [odb::dbInst_create $block $master $name]
      set x [expr {min(max($cx - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($cy - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [dict get $pins $value]] connect $net
      foreach member $share {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $net
        set farthest [expr {max($farthest, abs($x - $cx) + abs($y - $cy))}]
      }
      set widest [expr {max($widest, [llength $share])}]
      incr created
    }
  }

  # removed gates, then ties and nets left without a load
  foreach inst $gates {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
  }
  set removed 0
  foreach inst $ties {
    set iterm [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
  set now 0
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { incr now }
  }
  format "ties: %d tie cells (%d before), %d new for %d loads within %.0f um, at most %d loads a cell (farthest %.1f um), %d buffers and inverters behind ties removed" \
    $now [llength $ties] $created [llength $loads] $distance $widest [expr {$farthest / double($dbu)}] [llength $gates]
}
