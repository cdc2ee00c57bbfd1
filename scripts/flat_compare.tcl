set work $::env(WORK_DIR)
set views $::env(VIEWS)

# The model may read a port path's slack at most this much larger than the flat netlist does, in ps,
# in setup and hold at both corners and under both port conditions. The integration notes give the
# chip this bound as its margin for timing against the models.
set bound 5.0
# A port path that the model reads more than this much harsher than flat is named in the output.
set harsh_note 20.0
# Flat hold inside the block at least this, in ps: the ECO's 8 ps less the 6 ps that the integration
# notes allow for flat timing.
set internal_hold_floor 2.0

# the conditions that the models must state, from the script that writes them
source [file join [file dirname [info script]] .. flow model_arcs.tcl]
set limits [dict create max_transition $model_arcs::max_data_transition max_capacitance $model_arcs::max_output_load]

set faults 0
proc fault { message } {
  global faults
  puts "fault: $message"
  incr faults
}

proc figure { name value } {
  puts "FIGURE flat_timing $name $value"
}

proc load_results { step corner top } {
  global work
  set path $work/${step}_${corner}_$top.txt
  if { ![file readable $path] } {
    error "no results in $path"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if { [lindex $lines end] ne "done" } {
    error "$path ends before the session did"
  }
  set found [dict create internal {} port {} annotation {} path {}]
  foreach line $lines {
    switch -- [lindex $line 0] {
      internal {
        lassign $line - offset setup hold
        dict set found internal $offset [dict create setup $setup hold $hold]
      }
      port {
        lassign $line - offset bit direction clock setup hold
        dict set found port $bit [list $direction $clock]
        dict set found slack $offset $bit [dict create setup $setup hold $hold]
      }
      path {
        lassign $line - name offset setup hold
        dict set found path $name $offset [dict create setup $setup hold $hold]
      }
      annotation { dict set found annotation [lrange $line 1 end] }
      clocks - done {}
      default { error "cannot read '$line' of $path" }
    }
  }
  return $found
}

proc lowest { values } {
  set numbers [lsearch -all -inline -not $values -]
  return [expr { [llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "-" }]
}

# the limits of every data pin of a model: input pins with setup arcs and output pins with
# clock-to-output arcs
proc check_limits { path } {
  global limits
  set file [open $path]
  set text [read $file]
  close $file
  set counts {}
  set name ""
  foreach line [split $text \n] {
    if { [regexp {^    pin\("([^"]+)"\) \{$} $line -> name] } {
      set body {}
      continue
    }
    if { $name eq "" } {
      continue
    }
    if { $line ne "    \}" } {
      lappend body $line
      continue
    }
    set body [join $body \n]
    if { [regexp {timing_type : setup_rising;} $body] } {
      set kind max_transition
    } elseif { [regexp {timing_type : rising_edge;} $body] } {
      set kind max_capacitance
    } else {
      set name ""
      continue
    }
    dict incr counts $kind
    # an output's max_capacitance holds its own capacitance, the wire inside the block
    set own 0.0
    if { $kind eq "max_capacitance" && ![regexp {\n *capacitance : ([0-9.]+);} \n$body -> own] } {
      fault "[file tail $path]: $name states no capacitance"
    }
    if { ![regexp "$kind : (\[0-9.\]+);" $body -> value] } {
      fault "[file tail $path]: $name states no $kind"
    } elseif { abs($value - $own - [dict get $limits $kind]) > 1e-3 } {
      fault "[file tail $path]: $name states $kind $value, not [dict get $limits $kind] beyond its own $own"
    }
    set name ""
  }
  if { [dict size $counts] < 2 } {
    error "[file tail $path]: no data pin with arcs"
  }
  return $counts
}

if { [catch {
  # the models' conditions
  foreach corner {slow fast} {
    set counts [check_limits $views/jcu_$corner.lib]
    puts "jcu_$corner.lib: [dict get $counts max_transition] inputs and [dict get $counts max_capacitance] outputs checked for their limits"
  }

  foreach corner {slow fast} {
    set tag [dict get {slow ss fast ff} $corner]
    set alone [load_results alone $corner flops]

    # inside the block
    set flat [load_results flat $corner flops]
    lassign [dict get $flat annotation] unannotated partial missing
    if { $missing eq "" } {
      error "no annotation count at $corner"
    }
    figure unannotated_block_drivers_$tag $missing
    if { $missing > 0 } {
      fault "$missing drivers of nets in u_jcu without parasitics at $corner"
    }
    foreach check {setup hold} {
      set flat_internal [lowest [lmap {offset slacks} [dict get $flat internal] { dict get $slacks $check }]]
      set alone_internal [dict get $alone internal - $check]
      figure internal_${check}_${tag}_flat $flat_internal
      figure internal_${check}_${tag}_alone $alone_internal
      figure internal_${check}_${tag}_difference [format %.2f [expr { $flat_internal - $alone_internal }]]
      set floor [expr { $check eq "setup" ? 0.0 : $internal_hold_floor }]
      if { $flat_internal < $floor } {
        fault "internal $check slack at $corner is $flat_internal ps flat, under $floor ps"
      }
      dict for {offset slacks} [dict get $flat internal] {
        puts [format "internal %s at %s, clk_axi %+d ps: flat %s ps" $check $corner $offset [dict get $slacks $check]]
      }
      set path_flat [lowest [lmap {offset slacks} [dict get $flat path counter_rdata] { dict get $slacks $check }]]
      figure counter_rdata_${check}_${tag}_flat $path_flat
      figure counter_rdata_${check}_${tag}_alone [dict get $alone path counter_rdata - $check]
    }

    # through the ports
    foreach top {flops limits} {
      set flat [load_results flat $corner $top]
      set model [load_results model $corner $top]
      set offsets [dict keys [dict get $flat slack]]
      if { [llength $offsets] == 0 } {
        error "no port slack in flat $corner $top"
      }
      set table [open $work/port_flat_${top}_$corner.txt w]
      foreach check {setup hold} {
        puts $table "$check at $corner, $top top, slack in ps, clk_axi arriving +20 or -20 ps against clk"
        puts $table [format "%-16s %-6s %-7s %9s %9s %9s %9s %8s %8s" port dir clock flat+20 flat-20 model+20 model-20 diff+20 diff-20]
        set differences {}
        set worst_flat {}
        foreach bit [lsort -dictionary [dict keys [dict get $flat port]]] {
          lassign [dict get $flat port $bit] direction clock
          set row [list $bit $direction $clock]
          foreach source [list $flat $model] {
            foreach offset $offsets {
              if { ![dict exists $source slack $offset $bit] } {
                error "no slack of $bit at $offset ps at $corner ($top)"
              }
              lappend row [dict get $source slack $offset $bit $check]
            }
          }
          foreach offset $offsets {
            set flat_slack [dict get $flat slack $offset $bit $check]
            set model_slack [dict get $model slack $offset $bit $check]
            if { $flat_slack eq "-" && $model_slack eq "-" } {
              lappend row -
              continue
            }
            if { $flat_slack eq "-" || $model_slack eq "-" } {
              fault "$bit is timed for $check at $corner ($top) in one view only (flat $flat_slack, model $model_slack)"
              lappend row -
              continue
            }
            set difference [expr { $model_slack - $flat_slack }]
            lappend row [format %.2f $difference]
            lappend worst_flat [list $flat_slack $bit $offset]
            lappend differences [list $difference $bit $offset]
          }
          puts $table [format "%-16s %-6s %-7s %9s %9s %9s %9s %8s %8s" {*}$row]
        }
        puts $table ""
        if { [llength $differences] == 0 } {
          error "no port is timed for $check at $corner ($top)"
        }
        set name ${check}_${tag}_$top
        set ranked [lsort -real -decreasing -index 0 $differences]
        set beyond {}
        foreach entry $ranked {
          if { [lindex $entry 0] <= $bound } {
            break
          }
          lappend beyond $entry
        }
        if { [llength $beyond] } {
          fault "the model reads $check at $corner ($top top) more than $bound ps kinder than flat on [llength $beyond] port paths"
          foreach entry [lrange $beyond 0 9] {
            puts [format "  %-16s clk_axi %+3d ps  %6.2f ps" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
          }
        }
        set kindest [lindex $ranked 0]
        set harshest [lindex [lsort -real -index 0 $differences] 0]
        set lowest_flat [lindex [lsort -real -index 0 $worst_flat] 0]
        figure port_${name}_worst_flat [lindex $lowest_flat 0]
        figure port_${name}_kinder [format %.2f [lindex $kindest 0]]
        figure port_${name}_harsher [format %.2f [expr { -[lindex $harshest 0] }]]
        puts [format "%s at %s, %s top: worst flat port slack %s ps at %s (clk_axi %+d ps)" $check $corner $top {*}$lowest_flat]
        puts [format "%s at %s, %s top: model kindest by %.2f ps at %s (clk_axi %+d ps)" $check $corner $top {*}$kindest]
        puts [format "%s at %s, %s top: model harshest by %.2f ps at %s (clk_axi %+d ps)" $check $corner $top \
          [expr { -[lindex $harshest 0] }] {*}[lrange $harshest 1 2]]
        set harsh_count 0
        foreach entry $differences {
          if { [lindex $entry 0] < -$harsh_note } {
            incr harsh_count
          }
        }
        if { $harsh_count } {
          puts "note: the model reads $check at $corner ($top top) more than $harsh_note ps harsher than flat on $harsh_count port paths"
        }
      }
      close $table
    }
  }
  puts "port tables in $work/port_flat_*.txt"
} message] } {
  puts $message
  puts "RESULT flat_timing - FAIL"
  exit 1
}

puts "RESULT flat_timing $faults [expr { $faults == 0 ? "PASS" : "FAIL" }]"
exit [expr { $faults == 0 ? 0 : 1 }]
