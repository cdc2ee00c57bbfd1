# Timing arcs of the block's model, from the block's own timing at one corner.
#
# Sourced by flow/timing_view.tcl after write_timing_model, with the corner alone, the extracted
# parasitics and the model SDC loaded. It works on the text of the written model in the variable
# model and replaces the timing groups of every data pin:
#
# - setup and hold of each input: the block's timing with its own derates (data late and clock early
#   for setup, the reverse for hold, the SRAM at its own 10%), the cells' own setup and hold times and
#   no clock uncertainty, indexed by the transition at the clock pin and at the input;
# - clock to output of each output: nominal delays, as the chip derates them with its own cell
#   derate, indexed by the transition at the clock pin and the load; from the latest path in the
#   model (jcu_<corner>.lib) and from the earliest in its twin for min analysis
#   (jcu_<corner>_min.lib), since one Liberty cell holds one value per arc and OpenSTA uses the first
#   of two arcs between the same pins for both analyses;
# - max_transition on every input, the clocks' included, and max_capacitance on every output (the
#   pin's own capacitance, its wire inside the block, and max_output_load outside): the conditions
#   that the tables cover.
#
# write_timing_model leaves the derates out of every arc and gives each output one arc, from the
# latest path. Its own model is kept in the build's objects folder, and its values are reproduced
# here with the derates off, which the session checks before it writes anything.

namespace eval model_arcs {
  # table indices, ps and fF
  variable clock_slews {5.0 20.0 40.0}
  variable data_slews {5.0 20.0 80.0}
  variable loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
  # conditions that the model holds for: the last index of each table
  variable max_clock_transition 40.0
  variable max_data_transition 80.0
  variable max_output_load 20.0
  # how far the nominal recomputation may stray from write_timing_model's own values, ps
  variable agreement 0.05
}

proc model_arcs::fail { message } {
  error "model_arcs: $message"
}

# {name {direction ... groups}} of every pin group of the cell, in order, with its text span
proc model_arcs::pin_groups { text } {
  set groups {}
  set start 0
  while { [regexp -start $start -indices {\n( *)pin\("([^"]+)"\) \{\n} $text whole indent name] } {
    set open [lindex $whole 1]
    set depth 0
    set i $open
    set length [string length $text]
    set body_start [expr { [lindex $whole 0] + 1 }]
    # the brace that closes the pin group
    for { set i [expr { [string first "\{" $text [lindex $name 1]] }] } { $i < $length } { incr i } {
      set c [string index $text $i]
      if { $c eq "\{" } {
        incr depth
      } elseif { $c eq "\}" } {
        incr depth -1
        if { $depth == 0 } {
          break
        }
      }
    }
    if { $depth != 0 } {
      fail "unbalanced pin group [string range $text {*}$name]"
    }
    lappend groups [list [string range $text {*}$name] $body_start $i]
    set start $i
  }
  return $groups
}

proc model_arcs::number { value } {
  if { ![string is double -strict $value] || abs($value) > 1e9 } {
    fail "no finite value ($value)"
  }
  return [format %.5f $value]
}

proc model_arcs::table { name template index_1 index_2 rows indent } {
  set lines [list "$indent$name\($template) \{"]
  lappend lines "$indent  index_1(\"[join [lmap v $index_1 { format %.5f $v }] {, }]\");"
  lappend lines "$indent  index_2(\"[join [lmap v $index_2 { format %.5f $v }] {, }]\");"
  set formatted [lmap row $rows { string cat \" [join [lmap v $row { number $v }] {, }] \" }]
  lappend lines "$indent  values([join $formatted ", \\\n$indent    "]);"
  lappend lines "$indent\}"
  return [join $lines \n]
}

# slack or arrival of a port for one transition, in ps
proc model_arcs::port_value { port property } {
  # a port has no arrival property; its pin has
  set object [expr { [string match arrival* $property] ? [sta::get_port_pin $port] : $port }]
  set value [get_property $object $property]
  if { $value eq "" || ![string is double -strict $value] } {
    fail "no $property at [get_full_name $port]"
  }
  return $value
}

# The block's port nets alone, from its SPEF, into path. OpenSTA 3.1.0 does not time a port net again
# from its parasitics after set_load changes on its port once the timing is up to date (run 014's
# s_axi_rdata[24] kept the old load, or lost its 4.6 fF of wire), so they are read again after each
# change of load.
proc model_arcs::port_spef { spef path } {
  set in [open $spef]
  set out [open $path w]
  set count 0
  set block {}
  set in_net 0
  while { [gets $in line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set in_net 1
      set block [list $line]
      continue
    }
    if { $in_net } {
      lappend block $line
      if { [string match {\*END*} $line] } {
        if { [lsearch -glob $block {\*P *}] >= 0 } {
          puts $out [join $block \n]
          incr count
        }
        set in_net 0
      }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if { $count == 0 } {
    fail "no port net in $spef"
  }
  return $count
}

# setup or hold value of an input for one transition at the input, from the worst path that starts
# there: the time before (setup) or after (hold) the edge of its clock at the clock pin. The input
# delay is 0, so the path's arrival is the block's delay alone. Paths, not pin slacks: OpenSTA 3.1.0's
# pin slack can differ from the worst path's through the pin.
proc model_arcs::input_check { name edge check period } {
  set port [get_ports $name]
  if { abs([port_value $port arrival_[expr { $check eq "setup" ? "max" : "min" }]_$edge]) > 1e-3 } {
    fail "$name does not start at the clock edge"
  }
  set ends [find_timing_paths -${edge}_from $port -path_delay [expr { $check eq "setup" ? "max" : "min" }] \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    fail "no $check path from $name ($edge)"
  }
  set value {}
  foreach end $ends {
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set required [sta::time_sta_ui [$end data_required_time]]
    if { $check eq "setup" } {
      lappend value [expr { $period + $arrival - $required }]
    } else {
      lappend value [expr { $required - $arrival }]
    }
  }
  return [tcl::mathfunc::max {*}$value]
}

proc model_arcs::update {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# The arcs of the written model: {pin {clock role}}; inputs have setup and hold, outputs a
# clock-to-output arc. A pin with arcs to two clocks is not handled.
proc model_arcs::written_arcs { text } {
  set arcs {}
  foreach group [pin_groups $text] {
    lassign $group name begin end
    set body [string range $text $begin $end]
    set clocks {}
    foreach {- related type} [regexp -all -inline {related_pin : "([^"]+)";\s*timing_type : (\w+);} $body] {
      dict set clocks $related $type 1
    }
    if { [dict size $clocks] == 0 } {
      continue
    }
    if { [dict size $clocks] > 1 } {
      fail "$name has arcs to [join [dict keys $clocks] { and }]"
    }
    set related [lindex [dict keys $clocks] 0]
    set types [lsort [dict keys [dict get $clocks $related]]]
    if { $types eq {hold_rising setup_rising} } {
      dict set arcs $name [list $related input]
    } elseif { $types eq {rising_edge} } {
      dict set arcs $name [list $related output]
    } elseif { $types ni {{max_clock_tree_path min_clock_tree_path}} } {
      fail "$name has arcs of types $types"
    }
  }
  return $arcs
}

# first value of each table of a timing group of the written model, {type {constraint value}}
proc model_arcs::written_values { text name } {
  foreach group [pin_groups $text] {
    if { [lindex $group 0] ne $name } {
      continue
    }
    set body [string range $text [lindex $group 1] [lindex $group 2]]
    set found {}
    foreach timing [regexp -all -inline {timing\(\) \{.*?\n      \}} $body] {
      regexp {timing_type : (\w+);} $timing -> type
      foreach {- kind values} [regexp -all -inline {(rise_constraint|fall_constraint|cell_rise|cell_fall)\([^)]*\) \{[^\}]*?values\("([^"]+)"} $timing] {
        dict set found $type $kind [split [string map {" " ""} $values] ,]
      }
    }
    return $found
  }
  fail "no pin group $name"
}

# {max text min text}: the model of the latest clock-to-output delays and that of the earliest
proc model_arcs::run { text corner spef work } {
  set measured [measure $text $corner $spef $work]
  return [dict create max [write $text $measured max] min [write $text $measured min]]
}

# {arcs clock_of checks delays}: the timing of the block behind each arc of the written model
proc model_arcs::measure { text corner spef work } {
  variable clock_slews
  variable data_slews
  variable loads
  variable max_clock_transition
  variable max_data_transition
  variable max_output_load
  variable agreement

  set arcs [written_arcs $text]
  if { [dict size $arcs] == 0 } {
    fail "the written model has no arcs"
  }

  # clocks by the port they are defined on
  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] $clock
    }
  }
  set inputs {}
  set outputs {}
  dict for {name arc} $arcs {
    lassign $arc related direction
    if { ![dict exists $clock_of $related] } {
      fail "$name is related to $related, which no clock is defined on"
    }
    dict lappend [expr { $direction eq "input" ? "inputs" : "outputs" }] $related $name
  }
  set clock_ports [get_ports [dict keys $clock_of]]
  set data_inputs [get_ports [concat {*}[dict values $inputs]]]
  set data_outputs [get_ports [concat {*}[dict values $outputs]]]

  # constraints of the arcs
  # Each input is timed from the edge of its clock at the block's clock pin, and no uncertainty
  # enters a value, since the chip adds its own. Outputs leave the input phase untimed.
  foreach from [all_clocks] {
    unset_clock_uncertainty -setup -hold $from
    foreach to [all_clocks] {
      unset_clock_uncertainty -from $from -to $to -setup -hold
    }
  }
  unset_input_delay $data_inputs
  dict for {related names} $inputs {
    set_input_delay 0 -clock [dict get $clock_of $related] [get_ports $names]
  }
  set_false_path -to [all_outputs]

  # input checks, with the block's derates, at each clock and data transition
  set checks {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_inputs
      update
      dict for {related names} $inputs {
        set period [get_property [dict get $clock_of $related] period]
        foreach name $names {
          foreach edge {rise fall} {
            foreach check {setup hold} {
              dict set checks $name $check $edge $clock_slew $data_slew [input_check $name $edge $check $period]
            }
          }
        }
      }
    }
  }
  puts "model_arcs: setup and hold of [llength $data_inputs] inputs at [llength $clock_slews] x [llength $data_slews] transitions"

  # outputs, nominal: latest and earliest arrival and the transition at each clock transition and load
  unset_timing_derate
  unset_path_exceptions -to [all_outputs]
  unset_output_delay $data_outputs
  dict for {related names} $outputs {
    set_output_delay 0 -clock [dict get $clock_of $related] [get_ports $names]
  }
  set ports_spef $work/jcu_${corner}_ports.spef
  puts "model_arcs: [port_spef $spef $ports_spef] port nets in $ports_spef"
  set delays {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach load $loads {
      set_load $load $data_outputs
      read_spef $ports_spef
      update
      foreach name [concat {*}[dict values $outputs]] {
        set port [get_ports $name]
        foreach side {max min} {
          foreach edge {rise fall} {
            set arrival [port_value $port arrival_${side}_$edge]
            set slew [port_value $port slew_${side}_$edge]
            dict set delays $name $side $edge $clock_slew $load [list $arrival $slew]
          }
        }
      }
    }
  }
  puts "model_arcs: latest and earliest clock to output of [llength $data_outputs] outputs at [llength $clock_slews] x [llength $loads] points"

  # the nominal values of write_timing_model, recomputed: ideal clock and input edges, no derate
  set_input_transition 0 $clock_ports
  set_input_transition 0 $data_inputs
  set_load 0 $data_outputs
  read_spef $ports_spef
  set_false_path -to [all_outputs]
  update
  set worst 0.0
  dict for {related names} $inputs {
    set period [get_property [dict get $clock_of $related] period]
    foreach name $names {
      set written [written_values $text $name]
      foreach edge {rise fall} {
        set setup [input_check $name $edge setup $period]
        set hold [input_check $name $edge hold $period]
        foreach {type value} [list setup_rising $setup hold_rising $hold] {
          set reference [lindex [dict get $written $type ${edge}_constraint] 0]
          set worst [expr { max($worst, abs($value - $reference)) }]
          if { abs($value - $reference) > $agreement } {
            fail "$name $type $edge: recomputed [format %.3f $value] ps, written [format %.3f $reference] ps"
          }
        }
      }
    }
  }
  puts "model_arcs: the nominal input checks agree with write_timing_model within [format %.3f $worst] ps"
  unset_path_exceptions -to [all_outputs]
  set_load [lindex $loads 0] $data_outputs
  read_spef $ports_spef
  update
  set worst 0.0
  set strays {}
  foreach name [concat {*}[dict values $outputs]] {
    set port [get_ports $name]
    set written [written_values $text $name]
    foreach edge {rise fall} {
      if { ![dict exists $written rising_edge cell_$edge] } {
        continue
      }
      set reference [lindex [dict get $written rising_edge cell_$edge] 0]
      set value [port_value $port arrival_max_$edge]
      set worst [expr { max($worst, abs($value - $reference)) }]
      if { abs($value - $reference) > $agreement } {
        lappend strays "$name $edge: recomputed [format %.3f $value] ps, written [format %.3f $reference] ps"
      }
    }
  }
  # write_timing_model loses most of the wire between an output's driver and its pin (on run 014's
  # views its values were up to 13.9 ps earlier at SS, and up to 0.1 ps later); this recomputation
  # times the extracted wire as flat timing does. Its values may be up to earlier_bound ps earlier and
  # later_bound ps later.
  set earlier_bound 0.5
  set later_bound 25.0
  foreach line $strays {
    regexp {recomputed (\S+) ps, written (\S+) ps} $line -> value reference
    if { $value < $reference - $earlier_bound || $value > $reference + $later_bound } {
      fail "clock to output $line"
    }
  }
  puts "model_arcs: the nominal clock-to-output delays differ from write_timing_model's by at most [format %.3f $worst] ps"

  return [dict create arcs $arcs clock_of $clock_of checks $checks delays $delays]
}

# the model's text with the measured arcs and limits, with the latest (side max) or the earliest
# (side min) clock-to-output delays
proc model_arcs::write { text measured side } {
  variable clock_slews
  variable data_slews
  variable loads
  variable max_clock_transition
  variable max_data_transition
  variable max_output_load
  dict with measured {}

  # the model's text, pin by pin
  set result ""
  set last 0
  set clock_names [dict keys $clock_of]
  foreach group [pin_groups $text] {
    lassign $group name begin end
    append result [string range $text $last [expr { $begin - 1 }]]
    set body [string range $text $begin $end]
    set last [expr { $end + 1 }]
    # the group's own attributes, up to its first timing group
    if { ![regexp {^( *)pin\("[^"]+"\) \{\n((?:( *)[a-z_]+ : [^;\n]+;\n)+)} $body head indent - inner]
      || ![regexp {direction : (\w+);} $head -> direction] } {
      fail "unexpected head of pin group $name"
    }
    set lines [list [string trimright $head \n]]
    if { $name in $clock_names } {
      # clock pin: its clock tree arcs stay
      lappend lines "${inner}max_transition : [format %.1f $max_clock_transition];"
      append result [join $lines \n]\n[string range $body [string length $head] end]
      continue
    }
    if { $direction eq "input" } {
      lappend lines "${inner}max_transition : [format %.1f $max_data_transition];"
    } elseif { $direction eq "output" } {
      regexp {capacitance : ([0-9.]+);} $head -> pin_capacitance
      lappend lines "${inner}max_capacitance : [format %.4f [expr { $pin_capacitance + $max_output_load }]];"
    }
    if { ![dict exists $arcs $name] } {
      if { [regexp {timing\(\)} $body] } {
        fail "$name has arcs that are not handled"
      }
      append result [join $lines \n]\n$indent\}
      continue
    }
    lassign [dict get $arcs $name] related
    if { $direction eq "input" } {
      foreach {check type} {hold hold_rising setup setup_rising} {
        lappend lines "${inner}timing() \{" "${inner}  related_pin : \"$related\";" "${inner}  timing_type : $type;"
        foreach edge {rise fall} {
          set rows {}
          foreach clock_slew $clock_slews {
            lappend rows [lmap data_slew $data_slews { dict get $checks $name $check $edge $clock_slew $data_slew }]
          }
          lappend lines [table ${edge}_constraint check_template $clock_slews $data_slews $rows "$inner  "]
        }
        lappend lines "$inner\}"
      }
    } else {
      # The table's load is the net's total, which holds the pin's own capacitance (the wire inside
      # the block, which the measured delays already carry), so it is counted once: each index is
      # the pin's capacitance and a measured load.
      regexp {capacitance : ([0-9.]+);} $head -> pin_capacitance
      set pin_loads [lmap load $loads { expr { $pin_capacitance + $load } }]
      foreach side [list $side] {
        lappend lines "${inner}timing() \{" "${inner}  related_pin : \"$related\";" "${inner}  timing_type : rising_edge;"
        foreach edge {rise fall} {
          foreach {kind position} [list cell_$edge 0 ${edge}_transition 1] {
            set rows {}
            foreach clock_slew $clock_slews {
              lappend rows [lmap load $loads { lindex [dict get $delays $name $side $edge $clock_slew $load] $position }]
            }
            lappend lines [table $kind delay_template $clock_slews $pin_loads $rows "$inner  "]
          }
        }
        lappend lines "$inner\}"
      }
    }
    append result [join $lines \n]\n$indent\}
  }
  append result [string range $text $last end]

  # templates
  set templates "  lu_table_template(check_template) \{\n    variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;\n    index_1(\"[join [lmap v $clock_slews { format %.5f $v }] {, }]\");\n    index_2(\"[join [lmap v $data_slews { format %.5f $v }] {, }]\");\n  \}\n"
  append templates "  lu_table_template(delay_template) \{\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n    index_1(\"[join [lmap v $clock_slews { format %.5f $v }] {, }]\");\n    index_2(\"[join [lmap v $loads { format %.5f $v }] {, }]\");\n  \}\n"
  if { ![regsub {\n(  lu_table_template\(template_1\))} $result "\n$templates\\1" result] } {
    fail "no table template in the written model"
  }
  if { $side eq "min" && ![regsub {^library \((\w+)\)} $result {library (\1_min)} result] } {
    fail "no library name in the written model"
  }
  return $result
}
