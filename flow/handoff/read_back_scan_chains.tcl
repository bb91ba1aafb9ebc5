# OpenSTA links the logical netlist and follows every chain from its scan_in port through
# buffers, inverters, SI pins and flop outputs. The flops met, in their order and with their
# parities, the scan_out port, each flop's clock and edge and its scan enable must be exactly
# those of the view. A line of the view that is neither a comment nor a record fails.
set misses 0
proc miss {message} {
  puts "FAIL: $message"
  incr ::misses
}

proc fail {} {
  puts "scan chains read back: FAIL, [file tail $::env(CHAINS)]"
  exit 1
}

# A fault in the view is reported for its first ten lines, since one bad line puts every
# later flop of its chain out of order.
set rejected 0
proc reject {message} {
  if {[incr ::rejected] <= 10} { miss $message }
}

# view
if {[catch {open $::env(CHAINS)} source]} {
  puts "FAIL: $source"
  fail
}
set lines [split [read -nonewline $source] \n]
close $source
set chains [dict create]
set listed [dict create]
set current ""
set number 0
set chain_record {^chain (0|[1-9][0-9]*) (\S+) (\S+) (\S+) (rising|falling) (\S+) (high|low) (0|[1-9][0-9]*) (0|1)$}
set flop_record {^flop (0|[1-9][0-9]*) (0|[1-9][0-9]*) (0|1) (\S+)$}
foreach line $lines {
  incr number
  if {[regexp {^(#.*)?$} $line]} continue
  if {[regexp $chain_record $line -> chain scan_in scan_out clock edge enable active length parity]} {
    if {[dict exists $chains $chain]} {
      reject "line $number: chain $chain is listed again"
      continue
    }
    if {$scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
      reject "line $number: chain $chain runs from $scan_in to $scan_out"
      continue
    }
    dict set chains $chain [list $scan_in $scan_out $clock $edge $enable $active $length $parity]
    dict set listed $chain {}
    set current $chain
    continue
  }
  if {[regexp $flop_record $line -> chain position parity name]} {
    if {$chain ne $current || $position != [llength [dict get $listed $chain]]} {
      reject "line $number: flop $position of chain $chain is out of order"
      continue
    }
    dict lappend listed $chain [list $name $parity]
    continue
  }
  reject "line $number is not a chain or flop record: $line"
}
dict for {chain record} $chains {
  if {[llength [dict get $listed $chain]] != [lindex $record 6]} {
    reject "chain $chain lists [llength [dict get $listed $chain]] flops against its length of [lindex $record 6]"
  }
}
if {$rejected > 10} { miss "[expr {$rejected - 10}] more faults in the view" }
if {$misses} { fail }

# netlist
if {[info commands suppress_message] eq ""} { proc suppress_message {args} {} }
set corner SS
source $::env(RXDFE_ROOT)/scripts/read_libraries.tcl
source $::env(RXDFE_ROOT)/scripts/scan_trace.tcl
read_verilog $::env(NETLIST)
link_design rxdfe

# Returns the objects that an OpenSTA iterator yields.
proc iterated {iterator} {
  set objects {}
  while {[$iterator has_next]} { lappend objects [$iterator next] }
  $iterator finish
  return $objects
}

# Returns the SI pins and scan_out ports that a net reaches through buffers and inverters,
# each as {pin parity}. A flop output that also drives a functional port is common.
proc reached {net parity} {
  set found {}
  foreach pin [iterated [$net connected_pin_iterator]] {
    if {[$pin is_top_level_port]} {
      if {[regexp {^scan_out\[[0-9]+\]$} [get_full_name $pin]]} { lappend found [list $pin $parity] }
    } elseif {[$pin is_load] && [$pin port_name] eq "SI"} {
      lappend found [list $pin $parity]
    } elseif {[$pin is_load]} {
      set cell [[$pin instance] liberty_cell]
      if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} continue
      foreach output [iterated [[$pin instance] pin_iterator]] {
        if {[$output is_driver] && [$output net] ne "NULL"} {
          lappend found {*}[reached [$output net] [expr {$parity ^ [$cell is_inverter]}]]
        }
      }
    }
  }
  return $found
}

# Returns the input port that drives a net through buffers, inverters and clock gates, as
# {port inversions}, or {"" reason}. Results are kept, since a leaf net clocks many flops.
set sources [dict create]
proc net_source {net} {
  global sources
  if {[dict exists $sources $net]} { return [dict get $sources $net] }
  set result [list "" "[get_full_name $net] has no driver"]
  foreach pin [iterated [$net connected_pin_iterator]] {
    if {![$pin is_driver]} continue
    if {[$pin is_top_level_port]} {
      set result [list [get_full_name $pin] 0]
      break
    }
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    set input NULL
    set inverter 0
    if {[$pin port_name] eq "GCLK"} {
      set input [$inst find_pin CLK]
    } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set inverter [$cell is_inverter]
      foreach candidate [iterated [$inst pin_iterator]] {
        if {[$candidate is_load]} { set input $candidate }
      }
    }
    if {$input eq "NULL" || [$input net] eq "NULL"} {
      set result [list "" "[get_full_name $net] is driven by [get_full_name $inst] ([get_name [$inst cell]])"]
      break
    }
    lassign [net_source [$input net]] port inversions
    set result [expr {$port eq "" ? [list "" $inversions] : [list $port [expr {$inversions + $inverter}]]}]
    break
  }
  dict set sources $net $result
  return $result
}

# Returns a flop's clock and edge and its scan enable and active level, as four words, or
# the reason it has none.
proc flop_controls {inst} {
  set controls {}
  foreach {pin levels} {CLK {} SE {high low}} {
    set term [$inst find_pin $pin]
    if {$term eq "NULL" || [$term net] eq "NULL"} { return "no connected $pin pin" }
    lassign [net_source [$term net]] port inversions
    if {$port eq ""} { return $inversions }
    if {$pin eq "CLK"} {
      set edge [scan_capture_edge [$inst liberty_cell]]
      set levels [expr {$edge eq "rising" ? {rising falling} : {falling rising}}]
    }
    lappend controls $port [lindex $levels [expr {$inversions % 2}]]
  }
  return $controls
}

# chains
set ports [lmap port [get_ports *] { get_full_name $port }]
foreach port [lsort -dictionary [lsearch -all -inline -regexp $ports {^scan_in\[[0-9]+\]$}]] {
  regexp {\[([0-9]+)\]} $port -> chain
  if {![dict exists $chains $chain]} { miss "$port starts a chain that the view does not list" }
}
set total 0
dict for {chain record} $chains {
  lassign $record scan_in scan_out clock edge enable active length out_parity
  set expected "$clock $edge $enable $active"
  set flops [dict get $listed $chain]
  set pin [sta::find_pin $scan_in]
  if {$pin eq "NULL" || ![$pin is_top_level_port]} {
    miss "chain $chain: the netlist has no port $scan_in"
    continue
  }
  set net [[$pin term] net]
  set parity 0
  set position 0
  set last_parity 0
  set control_misses 0
  while {1} {
    set stages [reached $net $parity]
    if {[llength $stages] != 1} {
      set names [lmap stage $stages { get_full_name [lindex $stage 0] }]
      set from [expr {$position ? "position [expr {$position - 1}]" : $scan_in}]
      miss "chain $chain after $from: the netlist reaches [llength $stages] scan inputs or ports: $names"
      break
    }
    lassign [lindex $stages 0] pin parity
    if {[$pin is_top_level_port]} {
      set name [get_full_name $pin]
      if {$name ne $scan_out} {
        miss "chain $chain ends on $name after $position flops, the view lists $scan_out"
      } elseif {$position != $length} {
        miss "chain $chain reaches $scan_out after $position flops, the view lists $length"
      } elseif {($parity ^ $last_parity) != $out_parity} {
        miss "chain $chain: parity [expr {$parity ^ $last_parity}] from the last flop to $scan_out, the view lists $out_parity"
      } else {
        puts "chain $chain: $length flops from $scan_in to $scan_out, as listed, on $expected"
        incr total $length
      }
      break
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {$position >= $length} {
      miss "chain $chain position $position: the netlist has $name, the view lists no more flops"
      break
    }
    lassign [lindex $flops $position] listed_name listed_parity
    if {$name ne $listed_name || $parity != $listed_parity} {
      miss "chain $chain position $position: the netlist has $name with parity $parity, the view lists $listed_name with parity $listed_parity"
      break
    }
    set controls [flop_controls $inst]
    if {$controls ne $expected} {
      if {!$control_misses} { miss "chain $chain position $position: $name has $controls, the view lists $expected" }
      incr control_misses
    }
    set output [$inst find_pin QN]
    set inverting 1
    if {$output eq "NULL"} {
      set output [$inst find_pin Q]
      set inverting 0
    }
    if {$output eq "NULL" || [$output net] eq "NULL"} {
      miss "chain $chain position $position: $name drives nothing"
      break
    }
    set last_parity $parity
    set parity [expr {$parity ^ $inverting}]
    set net [$output net]
    incr position
  }
  if {$control_misses > 1} { miss "chain $chain: [expr {$control_misses - 1}] more flops with another clock or enable" }
}

if {$misses} { fail }
puts "pass: [dict size $chains] chains, $total flops in the listed order with the listed parities, clocks and enables"
puts "scan chains read back: pass, [file tail $::env(CHAINS)]"
