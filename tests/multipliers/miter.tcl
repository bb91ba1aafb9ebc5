set top $::env(TOP)

yosys read_slang --top $top {*}$::env(GOLD)
yosys flatten
yosys rename $top gold
yosys design -stash gold

yosys read_slang --top $top {*}$::env(GATE)
yosys flatten
yosys rename $top gate
yosys design -stash gate

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys check -assert
yosys techmap
yosys opt -fast
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -map $::env(MAP) $::env(AIGER)
