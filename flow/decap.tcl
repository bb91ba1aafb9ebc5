# Decoupling cells before detailed routing
# Decap cells carry M1 inside their outline, and the block is routed from M1 up, so decap
# cells placed after routing short that M1 to routed wires (1,602 shorts in run r9). They are
# placed here, on the global-routed block before detailed routing, so that the router routes
# around their metal.
#
# Each free gap of a row of at least RXDFE_DECAP_MIN_GAP sites takes decap cells over at most
# RXDFE_DECAP_SHARE of its width, from its left end; the rest of every gap stays free for the
# buffers and resized cells of the ECO stage. Widest cells first; cells of the first
# threshold voltage in FILL_CELLS. The cells are named decap_<n> and placed FIRM, so that
# detailed placement does not move them, and the ECO stage removes only the other spacer
# cells (plain filler cells) before it repairs.
#
# The figures go to the log and to REPORTS_DIR/5_2_decap.txt. Sourced as the detailed route
# stage's PRE_DETAIL_ROUTE_TCL; it can also be sourced on any placed block with FILL_CELLS set.

proc rxdfe_decap_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc rxdfe_place_decaps {} {
  set share [rxdfe_decap_env RXDFE_DECAP_SHARE 0.5]
  set min_gap [rxdfe_decap_env RXDFE_DECAP_MIN_GAP 8]
  set pad [rxdfe_decap_env CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  # decap masters, one for each width, widest first
  set by_width [dict create]
  foreach name [lsearch -all -inline $::env(FILL_CELLS) DECAP*] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "decap: master $name of FILL_CELLS not in the database" }
    set width [$master getWidth]
    if {![dict exists $by_width $width]} { dict set by_width $width $master }
  }
  if {[dict size $by_width] == 0} { error "decap: FILL_CELLS names no DECAP cell" }
  set masters [lmap width [lsort -integer -decreasing [dict keys $by_width]] { dict get $by_width $width }]

  foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} { error "decap: the block already holds decap cell [$inst getName]" }
  }

  # occupied spans of each row height: every placed cell and every hard placement blockage
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  foreach box $boxes {
    set y0 [$box yMin]
    set y1 [$box yMax]
    set span [list [$box xMin] [$box xMax]]
    for {set y [expr {$y0 - ($y0 % $row_height)}]} {$y < $y1} {incr y $row_height} {
      dict lappend taken $y $span
    }
  }

  set count 0
  set decap_area 0
  set free_before 0
  set core_sites 0
  set gaps 0
  set filled_gaps 0
  set used [dict create]
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    incr core_sites [$row getSiteCount]
    set spans {}
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        lassign $span x0 x1
        if {$x1 > $row_x && $x0 < $row_end} { lappend spans $span }
      }
    }
    lappend spans [list $row_end $row_end]
    set cursor $row_x
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      # free sites between the cursor (snapped up to the site grid) and x0 (snapped down)
      set first [expr {($cursor - $row_x + $site_width - 1) / $site_width}]
      set last [expr {($x0 - $row_x) / $site_width}]
      set width [expr {$last - $first}]
      if {$width > 0} {
        incr free_before $width
        incr gaps
        if {$width >= $min_gap} {
          set budget [expr {int(floor($width * $share)) - $pad}]
          set site_index [expr {$first + $pad}]
          set placed 0
          foreach master $masters {
            set cell_sites [expr {[$master getWidth] / $site_width}]
            while {$cell_sites <= $budget} {
              set inst [odb::dbInst_create $block $master decap_$count]
              $inst setOrient $orient
              $inst setLocation [expr {$row_x + $site_index * $site_width}] $row_y
              $inst setPlacementStatus FIRM
              incr count
              incr placed
              incr site_index $cell_sites
              incr budget -$cell_sites
              dict incr used [$master getName]
              set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
            }
          }
          if {$placed} { incr filled_gaps }
        }
      }
      if {$x1 > $cursor} { set cursor $x1 }
    }
  }
  global_connect

  # every decap cell on both supplies
  set unconnected 0
  foreach inst [$block getInsts] {
    if {![string match decap_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [[$iterm getMTerm] getName]} { incr unconnected }
    }
  }
  if {$unconnected} { error "decap: $unconnected decap supply pins not on VDD or VSS after global_connect" }

  set site_area [expr {double([$site getWidth]) * [$site getHeight]}]
  set um2 [expr {double($dbu) * $dbu}]
  set free_after [expr {$free_before * $site_area - $decap_area}]
  set lines {}
  lappend lines [format "decap: %d decap cells, %.1f um2, in %d of %d free gaps (gaps of %d sites and up, at most %.0f%% of each)" \
    $count [expr {$decap_area / $um2}] $filled_gaps $gaps $min_gap [expr {100.0 * $share}]]
  lappend lines [format "decap: free area %.1f um2 before, %.1f um2 after (%.1f%% of the %.1f um2 of rows)" \
    [expr {$free_before * $site_area / $um2}] [expr {$free_after / $um2}] \
    [expr {100.0 * $free_after / ($core_sites * $site_area)}] [expr {$core_sites * $site_area / $um2}]]
  lappend lines "decap: cells [lsort -stride 2 -index 0 [dict get $used]]"
  if {[info exists ::env(REPORTS_DIR)]} {
    set report [open $::env(REPORTS_DIR)/5_2_decap.txt w]
    puts $report [join $lines \n]
    close $report
  }
  puts [join $lines \n]
  if {$count == 0} { error "decap: no decap cell placed" }
}

rxdfe_place_decaps
