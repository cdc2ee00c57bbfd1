set work $::env(WORK_DIR)

# The model may read a port's slack at most this much larger than the flat netlist does, in ps.
# Its input checks are nominal values that the top's derates do not reach, while flat timing derates
# the block's own data and clock paths, and each output has one clock-to-output arc, from the
# latest path. The integration notes give the chip these margins for timing against the model.
set bounds {setup 40.0 hold 20.0}

set faults 0
proc fault { message } {
  global faults
  puts "fault: $message"
  incr faults
}

proc figure { name value } {
  puts "FIGURE flat_timing $name $value"
}

proc load_results { step corner } {
  global work
  set path $work/${step}_$corner.txt
  if { ![file readable $path] } {
    error "no results in $path"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if { [lindex $lines end] ne "done" } {
    error "$path ends before the session did"
  }
  set found [dict create internal {} port {} annotation {}]
  foreach line $lines {
    switch -- [lindex $line 0] {
      internal { dict set found internal [lindex $line 1] [lindex $line 2] }
      port {
        lassign $line - offset bit direction clock slack
        dict set found port $bit [list $direction $clock]
        dict set found slack $offset $bit $slack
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

if { [catch {
  set table [open $work/port_flat.txt w]
  foreach {corner check} {slow setup fast hold} {
    set alone [load_results alone $corner]
    set flat [load_results flat $corner]
    set model [load_results model $corner]
    set tag [dict get {slow ss fast ff} $corner]

    # annotation
    lassign [dict get $flat annotation] unannotated partial missing
    if { $missing eq "" } {
      error "no annotation count at $corner"
    }
    figure unannotated_block_drivers_$tag $missing
    if { $missing > 0 } {
      fault "$missing drivers of nets in u_jcu without parasitics at $corner"
    }

    # inside the block
    set offsets [dict keys [dict get $flat internal]]
    set flat_internal [lowest [dict values [dict get $flat internal]]]
    set alone_internal [dict get $alone internal -]
    figure internal_${check}_${tag}_flat $flat_internal
    figure internal_${check}_${tag}_alone $alone_internal
    figure internal_${check}_${tag}_difference [format %.2f [expr { $flat_internal - $alone_internal }]]
    if { $flat_internal < 0 } {
      fault "internal $check slack at $corner is $flat_internal ps flat"
    }

    # through the ports
    puts $table "$check at $corner, slack in ps, clk_axi arriving +20 or -20 ps after clk"
    puts $table [format "%-16s %-6s %-7s %9s %9s %9s %9s %8s %8s" port dir clock flat+20 flat-20 model+20 model-20 diff+20 diff-20]
    set optimism {}
    set pessimism {}
    set worst_flat {}
    foreach bit [lsort -dictionary [dict keys [dict get $flat port]]] {
      lassign [dict get $flat port $bit] direction clock
      set row [list $bit $direction $clock]
      set differences {}
      foreach source [list $flat $model] {
        foreach offset $offsets {
          if { ![dict exists $source slack $offset $bit] } {
            error "no slack of $bit at $offset ps at $corner"
          }
          lappend row [dict get $source slack $offset $bit]
        }
      }
      foreach offset $offsets {
        set flat_slack [dict get $flat slack $offset $bit]
        set model_slack [dict get $model slack $offset $bit]
        if { $flat_slack eq "-" && $model_slack eq "-" } {
          lappend row -
          continue
        }
        if { $flat_slack eq "-" || $model_slack eq "-" } {
          fault "$bit is timed for $check at $corner in one view only (flat $flat_slack, model $model_slack)"
          lappend row -
          continue
        }
        set difference [expr { $model_slack - $flat_slack }]
        lappend row [format %.2f $difference]
        lappend worst_flat [list $flat_slack $bit $offset]
        lappend differences [list $difference $bit $offset]
      }
      puts $table [format "%-16s %-6s %-7s %9s %9s %9s %9s %8s %8s" {*}$row]
      lappend optimism {*}$differences
    }
    puts $table ""
    if { [llength $optimism] == 0 } {
      error "no port is timed for $check at $corner"
    }
    set ranked [lsort -real -decreasing -index 0 $optimism]
    set bound [dict get $bounds $check]
    set beyond {}
    foreach entry $ranked {
      if { [lindex $entry 0] <= $bound } {
        break
      }
      lappend beyond $entry
    }
    if { [llength $beyond] } {
      fault "the model reads $check at $corner more than $bound ps kinder than flat on [llength $beyond] port paths"
      foreach entry [lrange $beyond 0 9] {
        puts [format "  %-16s clk_axi %+3d ps  %6.2f ps" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
      }
    }
    set most [lindex $ranked 0]
    set least [lindex [lsort -real -index 0 $optimism] 0]
    set lowest_flat [lindex [lsort -real -index 0 $worst_flat] 0]
    figure port_${check}_${tag}_worst_flat [lindex $lowest_flat 0]
    figure port_${check}_${tag}_optimism [format %.2f [lindex $most 0]]
    figure port_${check}_${tag}_pessimism [format %.2f [expr { -[lindex $least 0] }]]
    puts [format "%s at %s: worst flat port slack %s ps at %s (clk_axi %+d ps)" $check $corner {*}$lowest_flat]
    puts [format "%s at %s: model most optimistic by %.2f ps at %s (clk_axi %+d ps)" $check $corner {*}$most]
    puts [format "%s at %s: model most pessimistic by %.2f ps at %s (clk_axi %+d ps)" $check $corner \
      [expr { -[lindex $least 0] }] {*}[lrange $least 1 2]]
  }
  close $table
  puts "port table in $work/port_flat.txt"
} message] } {
  puts $message
  puts "RESULT flat_timing - FAIL"
  exit 1
}

puts "RESULT flat_timing $faults [expr { $faults == 0 ? "PASS" : "FAIL" }]"
exit [expr { $faults == 0 ? 0 : 1 }]
