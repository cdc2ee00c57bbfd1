set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# the SDC drives every input from an RVT buffer, which the flow itself never uses
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
