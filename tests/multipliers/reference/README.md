# Reference multipliers

`partial_products.sv` and `carry_save_adder.sv` are release 1.3's files from commit 24e238c, unchanged. `configurations.sv` builds each multiplier configuration of release 1.3's units from them, and the multiplier check compares the present RTL against it.
