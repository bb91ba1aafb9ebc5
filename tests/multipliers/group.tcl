yosys read_slang --top group_check -G WIDTH=$::env(WIDTH) $::env(ADDER) tests/multipliers/group.sv
yosys flatten
yosys chformal -lower
yosys check -assert
yosys sat -verify -prove-asserts group_check
