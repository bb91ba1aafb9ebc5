# Cells that repair adds join the supply nets by the grid's connection rules.
global_connect
