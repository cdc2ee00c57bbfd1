set views $::env(VIEWS)
set work $::env(WORK_DIR)
set step $::env(STEP)
set corner $::env(CORNER)
set top [expr { [info exists ::env(TOP)] ? $::env(TOP) : "flops" }]
set spef_path [expr { [info exists ::env(FLAT_SPEF_PATH)] ? $::env(FLAT_SPEF_PATH) : "u_jcu" }]
set results [open $work/${step}_${corner}_$top.txt w]

proc record { args } {
  puts $::results [join $args]
  flush $::results
}

# standard cells and SRAM, as flow/corners.tcl reads them
suppress_msg 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
read_liberty $library_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $library_dir/fakeram_256x128.lib

proc format_slack { value } {
  return [expr { $value eq "-" ? "-" : [format %.2f $value] }]
}

# worst slack of the paths that the arguments of find_timing_paths select, in ps, or - for none.
# Paths, not pin slacks: OpenSTA 3.1.0's slack at a pin can differ from that of the worst path through
# it (43 ps at s_axi_wdata[3] in run 014).
proc path_slack { check args } {
  set worst "-"
  foreach end [find_timing_paths {*}$args -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst eq "-" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Read before a full update, an arrival with the model linked crashes OpenSTA 3.1.0, so the worst
# slack is asked for first.
proc arrival { pin side } {
  sta::worst_slack_cmd max
  return [get_property [get_pins $pin] arrival_${side}_rise]
}

# The clock contract at the block's clock pins: the latest arrival of one clock less the earliest of
# the other is at most 20 ps either way. clk_axi gets one source latency, so that with offset +20 the
# latest clk_axi arrives 20 ps after the earliest clk (hold from clk into clk_axi, setup from clk_axi
# into clk), and with -20 the earliest clk_axi arrives 20 ps before the latest clk (the reverse). Each
# clock keeps the early and late spread of the top's own buffers, and the two trees share no cell.
proc align_clocks { offset } {
  unset_clock_latency -source [get_clocks clk_axi]
  set at {}
  foreach side {max min} {
    dict set at clk $side [arrival clk_block_buffer/Y $side]
    dict set at axi $side [arrival s_axi_aclk_block_buffer/Y $side]
  }
  if { $offset >= 0 } {
    set shift [expr { $offset - ([dict get $at axi max] - [dict get $at clk min]) }]
  } else {
    set shift [expr { [dict get $at clk max] - [dict get $at axi min] + $offset }]
  }
  set_clock_latency -source $shift [get_clocks clk_axi]
  foreach side {max min} {
    dict set at clk $side [arrival clk_block_buffer/Y $side]
    dict set at axi $side [arrival s_axi_aclk_block_buffer/Y $side]
  }
  set late_axi [expr { [dict get $at axi max] - [dict get $at clk min] }]
  set late_clk [expr { [dict get $at clk max] - [dict get $at axi min] }]
  set binding [expr { $offset >= 0 ? $late_axi : -$late_clk }]
  if { abs($binding - $offset) > 0.05 || max($late_axi, $late_clk) > abs($offset) + 0.05 } {
    error "clk_axi latest less clk earliest [format %.2f $late_axi] ps, clk latest less clk_axi earliest [format %.2f $late_clk] ps, not $offset ps"
  }
  record clocks $offset [format %.2f [dict get $at clk max]] [format %.2f [dict get $at clk min]] \
    [format %.2f [dict get $at axi max]] [format %.2f [dict get $at axi min]]
}

# setup and hold slack of the path through each port, from or to the top's flop of that port
# (flat_top) or the top's port (flat_top_limits)
proc record_ports { offset } {
  global work top
  set table [open $work/flat_ports.txt]
  while { [gets $table line] >= 0 } {
    lassign $line bit direction clock flop
    if { $top eq "flops" } {
      set select [expr { $direction eq "input" ? [list -from [get_cells $flop]] : [list -to [get_pins $flop/D]] }]
    } else {
      set select [expr { $direction eq "input" ? [list -from [get_ports $bit]] : [list -to [get_ports $bit]] }]
    }
    record port $offset $bit $direction $clock [format_slack [path_slack max {*}$select]] \
      [format_slack [path_slack min {*}$select]]
  }
  close $table
}

# the counter read path of the register file: any counter[3] bit into the read data register
proc counter_read_path { prefix offset } {
  set from {}
  set to {}
  foreach cell [get_cells ${prefix}regs/*] {
    if { [string match "${prefix}regs/counter\\\[3\\\].value*" [get_full_name $cell]] } {
      lappend from $cell
    }
  }
  foreach cell [get_cells ${prefix}axi_slave/*] {
    if { [string match "${prefix}axi_slave/s_axi_rdata*" [get_full_name $cell]] } {
      lappend to $cell
    }
  }
  if { [llength $from] == 0 || [llength $to] == 0 } {
    error "no counter[3] register or no read data register"
  }
  record path counter_rdata $offset [format_slack [path_slack max -from $from -to $to]] \
    [format_slack [path_slack min -from $from -to $to]]
  report_checks -path_delay min -from $from -to $to -format full_clock_expanded
}

# Both ways round, since clk_axi late shortens the paths into it for hold and those out of it for
# setup, and early the reverse.
set offsets {20 -20}

switch $step {
  alone {
    read_verilog $views/jcu.v
    link_design jcu
    read_spef $views/jcu_$corner.spef
    read_sdc $views/jcu.sdc

    # paths between registers and SRAMs of the block
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]
    record internal - [format_slack [path_slack max]] [format_slack [path_slack min]]
    report_checks -path_delay min_max -format full_clock_expanded
    counter_read_path "" -
  }
  flat {
    read_verilog $views/jcu.v
    read_verilog $work/flat_top[expr { $top eq "flops" ? "" : "_limits" }].v
    link_design [expr { $top eq "flops" ? "flat_top" : "flat_top_limits" }]
    if { $spef_path eq "" } {
      read_spef $views/jcu_$corner.spef
    } else {
      read_spef -path $spef_path $views/jcu_$corner.spef
    }
    read_spef $work/flat_boundary_${corner}_$top.spef
    read_sdc $work/flat_top[expr { $top eq "flops" ? "" : "_limits" }].sdc

    # annotation
    # A driver counts when its net reaches a cell of the block. The four address bits that the
    # block leaves open have no load inside and no net in its SPEF.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set missing {}
    foreach line [split $report \n] {
      if { [regexp {^Found \d+ (partially )?unannotated} $line] || [string trim $line] eq "" } {
        continue
      }
      set name [string trim $line]
      if { [get_ports -quiet $name] ne "" } {
        continue
      }
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        error "cannot read '$line' of report_parasitic_annotation"
      }
      foreach member [get_pins -of_objects [get_nets -of_objects $pin]] {
        if { [string match u_jcu/* [get_full_name $member]] && ![get_property $member is_hierarchical] } {
          dict set missing $name 1
        }
      }
    }
    if { ![regexp {Found (\d+) unannotated} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated} $report -> partial] } {
      error "no count in the report of report_parasitic_annotation"
    }
    record annotation $unannotated $partial [dict size $missing]
    foreach pin [lrange [lsort [dict keys $missing]] 0 9] {
      puts "without parasitics: $pin"
    }

    foreach offset $offsets {
      align_clocks $offset
      record_ports $offset
    }

    if { $top eq "flops" } {
      foreach offset $offsets {
        align_clocks $offset
        counter_read_path u_jcu/ $offset
      }
      set_false_path -from [get_cells launch_*]
      set_false_path -to [get_cells capture_*]
      foreach offset $offsets {
        align_clocks $offset
        record internal $offset [format_slack [path_slack max]] [format_slack [path_slack min]]
        report_checks -path_delay min_max -format full_clock_expanded
      }
    }
  }
  model {
    # the latest clock-to-output delays for max analysis, the earliest for min
    read_liberty -max $views/jcu_$corner.lib
    read_liberty -min $views/jcu_${corner}_min.lib
    read_verilog $work/flat_top[expr { $top eq "flops" ? "" : "_limits" }].v
    link_design [expr { $top eq "flops" ? "flat_top" : "flat_top_limits" }]

    # The top's derates reach the model's delay arcs, as they reach the top's own cells, and not its
    # setup and hold values, which carry the block's own.
    read_sdc $work/flat_top[expr { $top eq "flops" ? "" : "_limits" }].sdc

    foreach offset $offsets {
      align_clocks $offset
      record_ports $offset
    }
  }
  default {
    error "unknown step $step"
  }
}

record done
close $results
