set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
if {$corner ni {SS FF TT}} {
  error "CORNER must be SS, FF or TT, not $corner"
}

# standard cells of the three flavors the flow maps to, as the platform names them
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}

# The SRAM has only a typical view, which stands for both corners.
read_liberty $library_dir/fakeram_256x64.lib
