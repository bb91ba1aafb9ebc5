# The mode's constraints are read on the routed block with both corners loaded, so that each
# port budget's reference pin is the register nearest the mean clock arrival at SS and at FF
# alike, and written out resolved. The written file no longer needs /opt/signoff/sdc.tcl.
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $library_dir/fakeram_256x64.lib
}

read_db $::env(ODB)
read_spef -corner SS $::env(SPEF_SS)
read_spef -corner FF $::env(SPEF_FF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Times are in ps, so three digits keep the femtosecond and print 2034.5 as written.
write_sdc -no_timestamp -digits 3 $::env(OUT)
