source [file join [file dirname [info script]] read_layout.tcl]

set views [expr { [info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/jcu/views" }]
set lef_path [expr { [info exists ::env(LEF)] ? $::env(LEF) : "$views/jcu.lef" }]
set netlist_paths [expr { [info exists ::env(NETLISTS)] ? $::env(NETLISTS) : "$views/jcu.v $views/jcu_pwr.v" }]
set liberty_paths [expr { [info exists ::env(LIBERTY)] ? $::env(LIBERTY) :
  "$views/jcu_slow.lib $views/jcu_typical.lib $views/jcu_fast.lib $views/jcu_slow_min.lib $views/jcu_typical_min.lib
  $views/jcu_fast_min.lib" }]
set work [expr { [info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/checks/views" }]

# Ports that the timing model leaves without an arc. Functional mode holds scan_en at 0, the slave
# ignores address bits [1:0] and bit 0 of each response is constant.
set without_arcs {scan_en s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1] s_axi_bresp[0] s_axi_rresp[0]}

set faults 0
proc fault { message } {
  global faults
  puts "fault: $message"
  incr faults
}

# name of a bus bit or scalar, split into base and index
proc bit_base { name } {
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
    return $base
  }
  return $name
}

# direction and bits of each port of the first module, from its declarations
proc verilog_ports { path } {
  set file [open $path]
  set ports {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*endmodule} $line] || [regexp {^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(} $line]
      && ![regexp {^\s*module\s} $line] } {
      break
    }
    if { ![regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction msb lsb names] } {
      continue
    }
    foreach name [split $names ,] {
      set name [string trim $name]
      if { $msb eq "" } {
        dict set ports $name $direction
      } else {
        for { set i [expr { min($msb, $lsb) }] } { $i <= max($msb, $lsb) } { incr i } {
          dict set ports "$name\[$i\]" $direction
        }
      }
    }
  }
  close $file
  return $ports
}

proc widths { bits } {
  set counts {}
  foreach name [dict keys $bits] {
    dict incr counts [bit_base $name]
  }
  return $counts
}

if { [catch {
  foreach path [concat [list $lef_path] $netlist_paths $liberty_paths] {
    if { ![file readable $path] } {
      error "cannot read $path"
    }
  }
  file mkdir $work

  # abstract
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $lef_path
  set master [[ord::get_db] findMaster jcu]
  if { $master eq "NULL" } {
    error "$lef_path has no macro jcu"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "abstract %.3f x %.3f um" [expr { double($width) / $dbu }] [expr { double($height) / $dbu }]]

  set lef_ports {}
  set supplies {}
  set sides {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer eq "NULL" } {
          continue
        }
        dict set layers [$layer getName] 1
        if { [$box xMin] == 0 } { dict set edges west 1 }
        if { [$box xMax] == $width } { dict set edges east 1 }
        if { [$box yMin] == 0 } { dict set edges south 1 }
        if { [$box yMax] == $height } { dict set edges north 1 }
      }
    }
    if { [$mterm getSigType] in {POWER GROUND} } {
      dict set supplies $name [lsort [dict keys $layers]]
      continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    if { [dict size $layers] == 0 } {
      fault "$name has no shape in the abstract"
    } elseif { [dict size $edges] != 1 } {
      fault "$name lies on [expr { [dict size $edges] ? [join [dict keys $edges] { and }] : {no edge} }]"
    } else {
      dict lappend sides "[dict keys $edges] [lsort [dict keys $layers]]" $name
    }
  }
  foreach key [lsort [dict keys $sides]] {
    puts [format "%-14s %3d pins" $key [llength [dict get $sides $key]]]
  }
  foreach {net use} {VDD POWER VSS GROUND} {
    if { ![dict exists $supplies $net] } {
      fault "the abstract has no $use pin $net"
    } elseif { [dict get $supplies $net] ne {M8 M9} } {
      fault "$net is on [dict get $supplies $net], not on M8 and M9"
    } else {
      puts "$net on [dict get $supplies $net]"
    }
  }

  # netlists
  set netlist_ports [verilog_ports [lindex $netlist_paths 0]]
  puts "[lindex $netlist_paths 0]: [dict size $netlist_ports] port bits"
  foreach path [lrange $netlist_paths 1 end] {
    set supplied [verilog_ports $path]
    puts "$path: [dict size $supplied] port bits"
    foreach net [dict keys $supplies] {
      if { [dict exists $supplied $net] } {
        dict unset supplied $net
      } else {
        fault "$path has no supply port $net"
      }
    }
    if { [lsort -stride 2 $supplied] ne [lsort -stride 2 $netlist_ports] } {
      fault "$path and [lindex $netlist_paths 0] differ in their signal ports"
    }
  }

  # timing models, one corner each
  set corners {}
  foreach path $liberty_paths {
    if { ![regexp {jcu_(\w+)\.lib$} $path -> corner] } {
      error "cannot tell the corner of $path"
    }
    lappend corners $corner
  }
  define_corners {*}$corners
  set sources [dict create abstract $lef_ports netlist $netlist_ports]
  set arcs {}
  foreach corner $corners path $liberty_paths {
    read_liberty -corner $corner $path
    set file [open $path]
    regexp {library\s*\(\s*"?(\w+)"?\s*\)} [read $file] -> library
    close $file
    set cell [get_lib_cells $library/jcu]
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while { [$iterator has_next] } {
      set port [$iterator next]
      if { [$port is_pwr_gnd] } {
        continue
      }
      if { [$port is_bus] } {
        set members [$port member_iterator]
        while { [$members has_next] } {
          set bit [$members next]
          dict set ports [$bit name] [get_property $bit direction]
        }
        $members finish
      } else {
        dict set ports [$port name] [get_property $port direction]
      }
    }
    $iterator finish
    dict set sources "$corner model" $ports
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      if { $role in {setup hold {Reg Clk to Q}} } {
        dict lappend arcs $corner [list [[$arc_set from] name] [[$arc_set to] name] $role]
      }
    }
  }

  # every port bit in every view, with one direction and one bus width
  set all {}
  dict for {source ports} $sources {
    foreach name [dict keys $ports] {
      dict set all $name 1
    }
  }
  dict for {source ports} $sources {
    foreach name [lsort -dictionary [dict keys $all]] {
      if { ![dict exists $ports $name] } {
        fault "$name is missing from the $source"
      }
    }
  }
  foreach name [lsort -dictionary [dict keys $all]] {
    set directions {}
    dict for {source ports} $sources {
      if { [dict exists $ports $name] } {
        dict lappend directions [dict get $ports $name] $source
      }
    }
    if { [dict size $directions] > 1 } {
      fault "$name has directions $directions"
    }
  }
  set netlist_widths [widths $netlist_ports]
  dict for {source ports} $sources {
    dict for {base count} [widths $ports] {
      if { [dict exists $netlist_widths $base] && [dict get $netlist_widths $base] != $count } {
        fault "$base is [dict get $netlist_widths $base] bits wide in the netlist and $count in the $source"
      }
    }
  }
  puts "[dict size $all] port bits in [dict size $sources] views, [dict size $netlist_widths] ports"

  # The block is placed alone under a test top whose ports are those common to every view, and each
  # arc of the model is timed once from or to its port, with no wire. The clocks are propagated,
  # because with ideal clocks OpenSTA takes the model's clock tree path as balanced by the chip and
  # removes it from every arc.
  set common {}
  foreach name [dict keys $all] {
    set everywhere 1
    dict for {source ports} $sources {
      if { ![dict exists $ports $name] } {
        set everywhere 0
      }
    }
    if { $everywhere } {
      dict set common $name [dict get $lef_ports $name]
    }
  }
  set def [open $work/views_top.def w]
  puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN views_top ;\nUNITS DISTANCE MICRONS $dbu ;"
  puts $def "DIEAREA ( 0 0 ) ( $width $height ) ;"
  puts $def "COMPONENTS 1 ;\n- block jcu + FIXED ( 0 0 ) N ;\nEND COMPONENTS"
  puts $def "PINS [dict size $common] ;"
  dict for {name direction} $common {
    puts $def "- $name + NET $name + DIRECTION [string toupper $direction] + USE SIGNAL ;"
  }
  puts $def "END PINS\nNETS [dict size $common] ;"
  foreach name [dict keys $common] {
    puts $def "- $name ( PIN $name ) ( block $name ) ;"
  }
  puts $def "END NETS\nEND DESIGN"
  close $def
  read_def $work/views_top.def

  set clocks {}
  foreach corner $corners {
    foreach arc [dict get $arcs $corner] {
      dict set clocks [lindex $arc 0] 1
    }
  }
  set period 1000.0
  set inputs {}
  set outputs {}
  foreach clock [dict keys $clocks] {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    foreach arc [dict get $arcs $corner] {
      lassign $arc clock port role
      if { ![dict exists $common $port] } {
        continue
      }
      if { $role eq "Reg Clk to Q" } {
        dict set outputs $port $clock 1
      } else {
        dict set inputs $port $clock 1
      }
    }
  }
  dict for {port clocks_of_port} $inputs {
    foreach clock [dict keys $clocks_of_port] {
      set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    }
  }
  dict for {port clocks_of_port} $outputs {
    foreach clock [dict keys $clocks_of_port] {
      set_output_delay 0 -clock $clock -add_delay [get_ports $port]
    }
  }
  set_load 10 [get_ports [dict keys $outputs]]

  # setup as the time before the edge, hold after it, clock to output, in ps
  set timed {}
  set report [open $work/port_timing.txt w]
  puts $report [format "%-20s %-12s %-7s %s" port clock check [join $corners "  "]]
  foreach corner $corners {
    foreach arc [dict get $arcs $corner] {
      lassign $arc clock port role
      if { ![dict exists $common $port] } {
        continue
      }
      switch -- $role {
        setup {
          set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max -corner $corner]
          set value [expr { [llength $ends] ? [sta::time_ui_sta $period] - [[lindex $ends 0] data_required_time] : "" }]
        }
        hold {
          set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay min -corner $corner]
          set value [expr { [llength $ends] ? [[lindex $ends 0] data_required_time] : "" }]
        }
        default {
          set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max -corner $corner]
          set value [expr { [llength $ends] ? [[lindex $ends 0] data_arrival_time] : "" }]
          set role output
        }
      }
      if { $value eq "" } {
        fault "no path times the $role arc of $port at $corner"
        continue
      }
      dict set timed [list $port $clock $role] $corner [format %.1f [sta::time_sta_ui $value]]
    }
  }
  foreach key [lsort -dictionary -index 0 [dict keys $timed]] {
    set values {}
    foreach corner $corners {
      lappend values [expr { [dict exists $timed $key $corner] ? [dict get $timed $key $corner] : "-" }]
    }
    puts $report [format "%-20s %-12s %-7s %s" {*}$key [join $values "  "]]
  }
  close $report
  puts "[dict size $timed] arcs timed at [llength $corners] corners, by port in $work/port_timing.txt"

  foreach name [dict keys $common] {
    if { [dict get $common $name] eq "input" && ![dict exists $inputs $name] && ![dict exists $clocks $name]
      || [dict get $common $name] eq "output" && ![dict exists $outputs $name] } {
      if { $name ni $without_arcs } {
        fault "$name has no timing arc"
      }
    }
  }
} message] } {
  puts $message
  result views_faults - FAIL
}

puts "FIGURE views_port_bits [dict size $all]"
result views_faults $faults [expr { $faults == 0 ? "PASS" : "FAIL" }]
