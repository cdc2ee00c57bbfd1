set views $::env(VIEWS)
set work $::env(WORK_DIR)
set delay_stages 9
set leaf_fanout 16
set buffer BUFx12_ASAP7_75t_L
set flop DFFHQNx2_ASAP7_75t_L

# the conditions that the models state for their pins (max_transition on inputs, max_capacitance on
# outputs), from the script that writes them
source [file join [file dirname [info script]] .. flow model_arcs.tcl]
set max_data_transition $model_arcs::max_data_transition
set max_output_load $model_arcs::max_output_load

# block ports, from the module header of the netlist
set ports {}
set file [open $views/jcu.v]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction msb lsb names] } {
    foreach name [split $names ,] {
      dict set ports [string trim $name] [list $direction $msb $lsb]
    }
  } elseif { [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [dict size $ports] } {
    break
  }
}
close $file
if { [dict size $ports] == 0 } {
  error "no ports in $views/jcu.v"
}

# clock of each port bit, from the budgets of the written constraints
set clock_ports {clk s_axi_aclk}
set domains [dict create clk clk clk_axi s_axi_aclk]
set clocks {}
set uncertainty {}
set derates {}
set file [open $views/jcu.sdc]
while { [gets $file line] >= 0 } {
  if { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> kind clock bit] } {
    if { [dict exists $clocks $bit] && [dict get $clocks $bit] ne $clock } {
      error "$bit is budgeted on both [dict get $clocks $bit] and $clock"
    }
    dict set clocks $bit $clock
  } elseif { [regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock] } {
    dict set uncertainty $clock $check $value
  } elseif { [regexp {^set_timing_derate } $line] } {
    lappend derates $line
  }
}
close $file
foreach clock [dict keys $domains] {
  foreach check {setup hold} {
    if { ![dict exists $uncertainty $clock $check] } {
      error "$views/jcu.sdc gives $clock no $check uncertainty"
    }
  }
}
if { [llength $derates] == 0 } {
  error "$views/jcu.sdc has no set_timing_derate"
}

# one flop per port bit
set table [open $work/flat_ports.txt w]
set bits {}
dict for {name shape} $ports {
  lassign $shape direction msb lsb
  if { $name in $clock_ports } {
    continue
  }
  if { $direction ni {input output} } {
    error "$name is $direction"
  }
  if { $msb eq "" } {
    set members [list $name]
    set nets [list top_$name]
  } else {
    set members {}
    set nets {}
    for { set i [expr { min($msb, $lsb) }] } { $i <= max($msb, $lsb) } { incr i } {
      lappend members "$name\[$i\]"
      lappend nets "top_$name\[$i\]"
    }
  }
  foreach bit $members net $nets {
    if { ![dict exists $clocks $bit] } {
      error "$bit has no input or output delay in $views/jcu.sdc"
    }
    set clock [dict get $clocks $bit]
    if { ![dict exists $domains $clock] } {
      error "$bit is budgeted on $clock, which the top does not have"
    }
    set flop_name [expr { $direction eq "input" ? "launch_" : "capture_" }][string map {[ _ ] {}} $bit]
    dict lappend bits [dict get $domains $clock] [list $bit $direction $flop_name $net]
    puts $table "$bit $direction $clock $flop_name"
  }
}
close $table

set verilog [open $work/flat_top.v w]
puts $verilog "module flat_top (clk, s_axi_aclk);"
puts $verilog "  input clk;\n  input s_axi_aclk;"
dict for {name shape} $ports {
  lassign $shape direction msb lsb
  if { $name in $clock_ports } {
    puts $verilog "  wire ${name}_block;"
  } elseif { $msb eq "" } {
    puts $verilog "  wire top_$name;"
  } else {
    puts $verilog "  wire \[$msb:$lsb\] top_$name;"
  }
}

# clock trees
# Each port reaches the block through two root buffers and one more of its own. The flops of the top
# hang on a chain of delay_stages buffers from the same root, so that they sit near the mean arrival
# at the block's registers and the port paths see about the skew a chip tree would leave.
foreach port $clock_ports {
  puts $verilog "  $buffer ${port}_root_0 (.A($port), .Y(${port}_root_0_y));"
  puts $verilog "  $buffer ${port}_root_1 (.A(${port}_root_0_y), .Y(${port}_root));"
  puts $verilog "  $buffer ${port}_block_buffer (.A(${port}_root), .Y(${port}_block));"
  set net ${port}_root
  for { set i 0 } { $i < $delay_stages } { incr i } {
    puts $verilog "  $buffer ${port}_delay_$i (.A($net), .Y(${port}_delay_${i}_y));"
    set net ${port}_delay_${i}_y
  }
  set sinks [expr { [dict exists $bits $port] ? [dict get $bits $port] : {} }]
  for { set first 0 } { $first < [llength $sinks] } { incr first $leaf_fanout } {
    set leaf ${port}_leaf_[expr { $first / $leaf_fanout }]
    puts $verilog "  $buffer $leaf (.A($net), .Y(${leaf}_y));"
    foreach sink [lrange $sinks $first [expr { $first + $leaf_fanout - 1 }]] {
      lassign $sink bit direction flop_name net_name
      set pin [expr { $direction eq "input" ? "QN" : "D" }]
      puts $verilog "  $flop $flop_name (.CLK(${leaf}_y), .$pin\($net_name));"
    }
  }
}

set connections {}
foreach name [dict keys $ports] {
  lappend connections [expr { $name in $clock_ports ? ".$name\(${name}_block)" : ".$name\(top_$name)" }]
}
puts $verilog "  jcu u_jcu ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog

set sdc [open $work/flat_top.sdc w]
puts $sdc "create_clock -name clk -period 1000 \[get_ports clk\]"
puts $sdc "create_generated_clock -name clk_axi -source \[get_ports clk\] -divide_by 2 \[get_ports s_axi_aclk\]"
foreach clock [dict keys $domains] {
  foreach check {setup hold} {
    puts $sdc "set_clock_uncertainty -$check [dict get $uncertainty $clock $check] \[get_clocks $clock\]"
  }
}
puts $sdc "set_propagated_clock \[all_clocks\]"
puts $sdc [join $derates \n]
puts $sdc "set_case_analysis 0 \[get_pins launch_scan_en/QN\]"
close $sdc

# second test top: the same clock trees, each data input driven from a port of the top at the
# models' max_transition and each output loaded with their max_capacitance, timed from and to the
# ideal edge of its clock
set verilog [open $work/flat_top_limits.v w]
set names {clk s_axi_aclk}
foreach name [dict keys $ports] {
  if { $name ni $clock_ports } {
    lappend names $name
  }
}
puts $verilog "module flat_top_limits ([join $names {, }]);"
puts $verilog "  input clk;\n  input s_axi_aclk;"
dict for {name shape} $ports {
  lassign $shape direction msb lsb
  if { $name in $clock_ports } {
    puts $verilog "  wire ${name}_block;"
  } elseif { $msb eq "" } {
    puts $verilog "  $direction $name;"
  } else {
    puts $verilog "  $direction \[$msb:$lsb\] $name;"
  }
}
foreach port $clock_ports {
  puts $verilog "  $buffer ${port}_root_0 (.A($port), .Y(${port}_root_0_y));"
  puts $verilog "  $buffer ${port}_root_1 (.A(${port}_root_0_y), .Y(${port}_root));"
  puts $verilog "  $buffer ${port}_block_buffer (.A(${port}_root), .Y(${port}_block));"
}
set connections {}
foreach name [dict keys $ports] {
  lappend connections [expr { $name in $clock_ports ? ".$name\(${name}_block)" : ".$name\($name)" }]
}
puts $verilog "  jcu u_jcu ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog

set sdc [open $work/flat_top_limits.sdc w]
puts $sdc "create_clock -name clk -period 1000 \[get_ports clk\]"
puts $sdc "create_generated_clock -name clk_axi -source \[get_ports clk\] -divide_by 2 \[get_ports s_axi_aclk\]"
foreach clock [dict keys $domains] {
  foreach check {setup hold} {
    puts $sdc "set_clock_uncertainty -$check [dict get $uncertainty $clock $check] \[get_clocks $clock\]"
  }
}
puts $sdc "set_propagated_clock \[all_clocks\]"
puts $sdc [join $derates \n]
puts $sdc "set_case_analysis 0 \[get_ports scan_en\]"
dict for {port sinks} $bits {
  set clock [dict get {clk clk s_axi_aclk clk_axi} $port]
  foreach sink $sinks {
    lassign $sink bit direction
    if { $direction eq "input" } {
      puts $sdc "set_input_delay 0 -clock $clock \[get_ports {$bit}\]"
      puts $sdc "set_input_transition $max_data_transition \[get_ports {$bit}\]"
    } else {
      puts $sdc "set_output_delay 0 -clock $clock \[get_ports {$bit}\]"
      puts $sdc "set_load $max_output_load \[get_ports {$bit}\]"
    }
  }
}
close $sdc

puts "flat_top: [llength [dict get $bits clk]] flops on clk, [llength [dict get $bits s_axi_aclk]] on clk_axi, $delay_stages delay stages"
