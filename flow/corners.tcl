set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl

set corners {slow fast}
if { [info exists ::env(CORNERS)] } {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

# The SDC drives every input from an RVT buffer, which the flow itself never uses.
# fakeram_256x128 has a typical view only, and every corner shares it.
set library_dir $platform/lib/NLDM
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  read_liberty -corner $corner $library_dir/fakeram_256x128.lib
}
