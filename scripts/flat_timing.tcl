set views $::env(VIEWS)
set work $::env(WORK_DIR)
set step $::env(STEP)
set corner $::env(CORNER)
set spef_path [expr { [info exists ::env(FLAT_SPEF_PATH)] ? $::env(FLAT_SPEF_PATH) : "u_jcu" }]
set check [dict get {slow max fast min} $corner]
set results [open $work/${step}_$corner.txt w]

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

proc worst { check } {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  if { $slack > 1e20 } {
    error "no constrained path for $check"
  }
  return [format %.2f $slack]
}

# Read before a full update, an arrival with the model linked crashes OpenSTA 3.1.0, so the worst
# slack is asked for first.
proc arrival { pin side } {
  sta::worst_slack_cmd max
  return [get_property [get_pins $pin] arrival_${side}_rise]
}

# clk_axi reaches the block offset ps after clk, early and late alike
proc align_clocks { offset } {
  unset_clock_latency -source [get_clocks clk_axi]
  set shifts {}
  foreach side {max min} {
    set skew [expr { [arrival s_axi_aclk_block_buffer/Y $side] - [arrival clk_block_buffer/Y $side] }]
    dict set shifts $side [expr { $offset - $skew }]
  }
  set_clock_latency -source -late [dict get $shifts max] [get_clocks clk_axi]
  set_clock_latency -source -early [dict get $shifts min] [get_clocks clk_axi]
  foreach side {max min} {
    set skew [expr { [arrival s_axi_aclk_block_buffer/Y $side] - [arrival clk_block_buffer/Y $side] }]
    if { abs($skew - $offset) > 0.05 } {
      error "clk_axi arrives [format %.2f $skew] ps after clk at the block, not $offset ps ($side)"
    }
    record clocks $offset $side [format %.2f [arrival clk_block_buffer/Y $side]] [format %.2f $skew]
  }
}

# slack of the path through each port, at the top's flop of that port
proc record_ports { offset } {
  global work check
  set table [open $work/flat_ports.txt]
  while { [gets $table line] >= 0 } {
    lassign $line bit direction clock flop
    set pin [get_pins $flop/[expr { $direction eq "input" ? "QN" : "D" }]]
    set slack [get_property $pin slack_$check]
    record port $offset $bit $direction $clock [expr { abs($slack) > 1e20 ? "-" : [format %.2f $slack] }]
  }
  close $table
}

# Both ways round, since clk_axi late shortens the paths into it for setup and those out of it for
# hold, and early the reverse.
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
    record internal - [worst $check]
    report_checks -path_delay $check -format full_clock_expanded
  }
  flat {
    read_verilog $views/jcu.v
    read_verilog $work/flat_top.v
    link_design flat_top
    if { $spef_path eq "" } {
      read_spef $views/jcu_$corner.spef
    } else {
      read_spef -path $spef_path $views/jcu_$corner.spef
    }
    read_spef $work/flat_boundary_$corner.spef
    read_sdc $work/flat_top.sdc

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

    set_false_path -from [get_cells launch_*]
    set_false_path -to [get_cells capture_*]
    foreach offset $offsets {
      align_clocks $offset
      record internal $offset [worst $check]
      report_checks -path_delay $check -format full_clock_expanded
    }
  }
  model {
    read_liberty $views/jcu_$corner.lib
    read_verilog $work/flat_top.v
    link_design flat_top

    # write_timing_model leaves the SDC's derates out of every arc, so the top's derates reach the
    # model as they reach its own cells.
    read_sdc $work/flat_top.sdc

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
