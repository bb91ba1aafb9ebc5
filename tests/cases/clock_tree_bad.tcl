# A copy of the database in which the core_clk leaf buffer with the most flops is swapped
# to a hold delay cell. Its flops then arrive well after the rest, so that the core_clk skew
# must miss at both corners. The nets stay as they are, so the extracted parasitics apply.
read_db $::env(ODB)
set block [ord::get_db_block]

# Returns the port that a clock net is buffered from, or "" for none.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set leaf ""
set widest 0
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $flops <= $widest} continue
  if {[clock_root $net] ne "core_clk"} continue
  set leaf $driver
  set widest $flops
}
if {$leaf eq ""} {
  error "no core_clk leaf buffer found"
}

set delay [[$block getDataBase] findMaster HB4xp67_ASAP7_75t_R]
$leaf setDoNotTouch 0
if {![$leaf swapMaster $delay]} {
  error "[$leaf getName] cannot take [$delay getName]"
}
puts "swapped [$leaf getName], which clocks $widest flops, to [$delay getName]"
write_db $::env(BAD)
