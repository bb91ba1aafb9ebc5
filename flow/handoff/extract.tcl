# The platform's rules hold one extraction model (DensityModel 0), so the SS and FF corners
# are both extracted with it and their parasitics are the same.
read_db $::env(ODB)
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)
