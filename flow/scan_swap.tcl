set block [ord::get_db_block]
set top $::env(DESIGN_NAME)

# module instances
# Synchronizer and reset synchronizer flops are never scanned. Their instance paths come
# from the hierarchy that synthesis kept in its netlist.
set children [dict create]
set module ""
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+\\?(\S+)\s*\(} $line -> module]} continue
  if {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
    dict lappend children $module [list $type $name]
  }
}
close $netlist

proc unscanned_scopes {children module path} {
  set scopes {}
  if {![dict exists $children $module]} { return $scopes }
  foreach child [dict get $children $module] {
    lassign $child type name
    if {![dict exists $children $type]} continue
    set scope [expr {$path eq "" ? $name : "$path/$name"}]
    if {[regexp {(^|[\\$])(sync_cell|reset_sync)([\\$]|$)} $type]} {
      lappend scopes $scope
    } else {
      lappend scopes {*}[unscanned_scopes $children $type $scope]
    }
  }
  return $scopes
}
set scopes [unscanned_scopes $children $top ""]
puts "scan: [llength $scopes] synchronizer scopes kept out of scan"

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 711 "scan_en drives nothing"
}

# swap
# Every positive-edge flop without an asynchronous pin becomes SDFHx1 of its own Vt, under
# its own name. Flops with asynchronous clear or set have no scan twin and stay.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} continue
  set name [$inst getName]
  set local [string map {\\ {}} $name]
  set excluded 0
  foreach scope $scopes {
    if {[string first "$scope/" $local] == 0} { set excluded 1; break }
  }
  if {$excluded} { incr kept; continue }

  set scan_master [[$block getDataBase] findMaster SDFHx1_ASAP7_75t_$flavor]
  set nets [dict create]
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFHx1, $kept synchronizer flops kept"

# The swap replaced flops that the constraints name, and the stage's own write_sdc would
# write those exceptions empty. This stage therefore writes its database itself and passes
# on the source SDC, which the next stages read against the scan flops.
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
file copy -force $::env(RXDFE_SDC) $::env(RESULTS_DIR)/2_1_floorplan.sdc
set ::env(WRITE_ODB_AND_SDC_EACH_STAGE) 0
