source [file join [file dirname [info script]] read_layout.tcl]

set path [expr { [info exists ::env(DB)] ? $::env(DB) : "build/jcu/7_final.odb" }]
set sdc [expr { [info exists ::env(SDC)] ? $::env(SDC) : "constraints/jcu_func.sdc" }]
set limit 30.0

if { [catch {
  set block [read_layout $path]

  # slow corner
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib

  set ::clock_tree_built 1
  read_sdc $sdc

  # parasitics
  # The flow writes the extracted parasitics beside the final database. They are taken only when
  # they are at least as new as the database.
  set spef [file rootname $path].spef
  if { [info exists ::env(SPEF)] } {
    set spef $::env(SPEF)
  } elseif { ![file exists $spef] || [file mtime $spef] < [file mtime $path] } {
    set spef ""
  }
  if { $spef ne "" } {
    read_spef $spef
    puts "parasitics: $spef"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, no extracted SPEF"
  }

  # mean insertion delay to the flops of each tree, midway between early and late arrival
  set means {}
  foreach clock {clk clk_axi} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      lappend times [expr { ($late + $early) / 2.0 }]
    }
    if { [llength $times] == 0 } {
      error "no register is clocked by $clock"
    }
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    dict set means $clock $mean
    puts [format "%-8s %5d flops, insertion delay mean %.1f ps, range %.1f to %.1f ps" $clock [llength $times] \
      $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set difference [expr { abs([dict get $means clk] - [dict get $means clk_axi]) }]
} message] } {
  puts $message
  result clock_insertion_difference_ps - FAIL
}

result clock_insertion_difference_ps [format %.1f $difference] [expr { $difference <= $limit ? "PASS" : "FAIL" }]
