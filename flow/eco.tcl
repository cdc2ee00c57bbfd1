# The last repair round, on the routed database and the route stage's extraction of it.
read_db $::env(BUILD_DIR)/6_route.odb
source flow/corners.tcl
source flow/rc.tcl
source flow/summary.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R}

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# extracted parasitics
foreach corner $corners {
  read_spef -corner $corner $build/6_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M5-M7

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched {}

global_route -start_incremental

# tree balance
# The tree was balanced on estimated wires. Against the extracted ones the buffer chain at the
# clk_axi root is shortened or lengthened when the two trees are more than 12 ps apart.
proc rise_arrival { pin } {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}

set port_net [[$block findBTerm s_axi_aclk] getNet]
set chain {}
set net $port_net
while { 1 } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 || ![string match clock_balance_* [[lindex $loads 0] getName]] } {
    break
  }
  lappend chain [lindex $loads 0]
  set net [[[lindex $loads 0] findITerm Y] getNet]
}

set difference [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival clk_axi slow] }]
puts [format "clk minus clk_axi at slow: %.1f ps, %d buffers at the clk_axi root" $difference [llength $chain]]
if { abs($difference) > 12 && [llength $chain] } {
  set delay [expr { ([rise_arrival [[lindex $chain end] getName]/Y] - [rise_arrival s_axi_aclk]) / [llength $chain] }]
  set count [expr { round(abs($difference) / $delay) }]
  if { $difference < 0 } {
    foreach buffer [lrange $chain 0 [expr { $count - 1 }]] {
      set output [[$buffer findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if { ![$iterm isOutputSignal] } {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      foreach iterm $loads {
        $iterm connect $port_net
      }
    }
  } else {
    set box [[lindex $chain 0] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for { set step 0 } { $step < $count } { incr step } {
      set buffer_name clock_balance_s_axi_aclk_eco_$step
      insert_buffer -net [get_nets [$port_net getName]] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
        -buffer_name $buffer_name -net_name $buffer_name
    }
  }
  dict set touched [$port_net getName] $port_net
  puts [format "%s %d buffers of %.1f ps at the clk_axi root" [expr { $difference < 0 ? "removed" : "added" }] \
    $count $delay]
}

# gated branches
# The tree builder balances the clock gates only coarsely, and a gate whose registers capture too
# early loses setup on paths from another gate's registers (runs/009: product to element in the
# determinant-reciprocal unit, capture clock 123 ps early). Its clock input is delayed by whole
# buffers, up to four, while the paths launched from its registers keep 40 ps of setup. Hold into
# its registers may fall to -20 ps, since the hold repair below mends those paths (mostly scan
# inputs) with delay cells. An SRAM counts as a register of its gate, with its address, data and
# enable pins as capture pins and its read data as launch pins. Slacks are in ps.
proc pin_slack { pin_name property } {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    return 1e30
  }
  set slack [get_property $pin $property]
  return [expr { $slack eq "" || $slack eq "INF" ? 1e30 : $slack }]
}
proc gate_registers { gate } {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [string match *DF* $master] || [[$inst getMaster] isBlock] } {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}
proc gate_slacks { registers } {
  set capture_setup 1e30
  set capture_hold 1e30
  set launch_setup 1e30
  foreach register $registers {
    set inputs {D SI}
    set outputs {QN Q}
    set inst [[ord::get_db_block] findInst $register]
    if { [[$inst getMaster] isBlock] } {
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if { [$iterm getNet] eq "NULL" || $name eq "clk" } {
          continue
        }
        if { [$iterm isInputSignal] } {
          lappend inputs $name
        } elseif { [$iterm isOutputSignal] } {
          lappend outputs $name
        }
      }
    }
    foreach pin $inputs {
      set capture_setup [expr { min($capture_setup, [pin_slack $register/$pin slack_max]) }]
      set capture_hold [expr { min($capture_hold, [pin_slack $register/$pin slack_min]) }]
    }
    foreach pin $outputs {
      set launch_setup [expr { min($launch_setup, [pin_slack $register/$pin slack_max]) }]
    }
  }
  return [list $capture_setup $capture_hold $launch_setup]
}

set trimmed 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set registers [gate_registers $gate]
  set count 0
  while { [llength $registers] && $count < 4 } {
    lassign [gate_slacks $registers] capture_setup capture_hold launch_setup
    if { $capture_setup >= 5 || $launch_setup < 40 || $capture_hold < -20 } {
      break
    }
    set clock_net [[$gate findITerm CLK] getNet]
    set box [$gate getBBox]
    set buffer_name clock_trim_[incr trimmed]
    insert_buffer -net [get_nets [$clock_net getName]] -load_pins [get_pins [$gate getName]/CLK] \
      -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $buffer_name -net_name $buffer_name \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    dict set touched [$clock_net getName] $clock_net
    incr count
    puts [format "eco: %s delayed by a buffer, setup into it %.1f ps, out of it %.1f ps, hold into it %.1f ps" \
      [$gate getName] $capture_setup $launch_setup $capture_hold]
  }
}

# repair
# Slew, capacitance and fanout on the extracted wires come first. The route stage repairs them on
# global-route wires with a margin, so this finds work only where a net routed much longer than
# its estimate.
repair_design -verbose
# Rebuffering reads the nets' global routes, which a routed database no longer holds in full, and
# stopped the stage with RSZ-0074 in run 010. The setup repair here only sizes, swaps Vt and swaps pins.
repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
# The chip's flat timing can read hold inside a block 4 to 6 ps worse than the block alone (the
# sign-off tool's closing notes, section "asap7, at 20,000 cells and more"), so hold is repaired
# to 8 ps here, on the route stage's extraction, which gave sign-off's worst hold at FF within
# 0.1 ps in run 012.
set hold_margin 8
if { [info exists ::env(ECO_HOLD_MARGIN)] } {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin -verbose

# room for new and resized cells
# Fill and decap cells are taken out only around the cells that the repair added or resized. Taking
# them all out, as remove_fillers does, changed the neighbours of every cell, and the router then
# found scan pins of untouched flops without an access point (DRT-1231, runs/008 and 009).
proc is_spacer { inst } {
  return [expr { [[$inst getMaster] getType] eq "CORE_SPACER" }]
}
set repaired {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if { [is_spacer $inst] } {
    continue
  }
  if { ![dict exists $before $inst_name] || [lindex [dict get $before $inst_name] 0] ne [[$inst getMaster] getName] } {
    lappend repaired [$inst getBBox]
  }
}

proc take_out_spacers { block repaired reach_x reach_y } {
  set freed 0
  foreach inst [$block getInsts] {
    if { ![is_spacer $inst] } {
      continue
    }
    set box [$inst getBBox]
    foreach room $repaired {
      if { [$box xMax] > [$room xMin] - $reach_x && [$box xMin] < [$room xMax] + $reach_x
           && [$box yMax] > [$room yMin] - $reach_y && [$box yMin] < [$room yMax] + $reach_y } {
        odb::dbInst_destroy $inst
        incr freed
        break
      }
    }
  }
  return $freed
}

# Only new and resized cells may move, so every other cell is locked around the legalizer. Where
# the room freed is too small for them (DPL-0036, runs/011: one hold buffer with two fill cells
# freed), fill and decap cells are taken out further away, up to 30 um and six rows.
set dbu [$block getDbUnitsPerMicron]
foreach {reach rows} {3.0 1 10.0 3 30.0 6} {
  set freed [take_out_spacers $block $repaired [expr { round($reach * $dbu) }] [expr { round($rows * 0.27 * $dbu) }]]
  puts "eco: [llength $repaired] cells added or resized, $freed fill and decap cells taken out within $reach um and $rows rows"
  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if { [dict exists $before $inst_name] && [lindex [dict get $before $inst_name] 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch { detailed_placement } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { !$failed } {
    break
  }
}
if { $failed } {
  error $message
}

# wires of touched nets
set added 0
set changed 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if { ![dict exists $before $inst_name] } {
    incr added
  } elseif { [dict get $before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"

if { ![dict size $touched] } {
  # Nothing to repair: the routed database, with its fill, and its extraction pass unchanged.
  write_summary eco
  file copy -force $build/6_route.odb $build/6_eco.odb
  file copy -force $build/6_route.spef $build/6_eco.spef
  exit
}

dict for {net_name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# fill ahead of the detailed route
# The gaps left around the repaired cells are filled without decap cells. Their M1 obstructions
# land under wires of nets that keep their routes, and the router left 710 such spacing violations
# in place.
set fill {}
foreach vt {L SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect

# wires before the route
# A wire is compared by its path codes and coordinates. The rule codes are left out, since the
# clock nets' wires are written back without them.
proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return none
  }
  set signature {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    set opcode [expr { [$wire getOpcode $index] & 0x1f }]
    if { $opcode != 3 } {
      lappend signature $opcode [$wire getData $index]
    }
  }
  return $signature
}
set signatures {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set signatures [$net getName] [wire_signature $net]
  }
}

# detailed route
# The tree's root nets carry non-default rules of double spacing. Read back into a new router
# session, their pin stubs on M1 and M2 break that spacing to the rails, and every one of the 363
# violations left by the forced ECO of run 012 had such a net on one side. The rules are taken off
# for the route and put back after it, so the router judges those stubs by the default spacing.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco: [dict size $rules] clock nets routed without their non-default rule"

# A pin without an access point (DRT-1231) stops the router. Its net loses its wires and the
# route runs again, twice at most. ECO_ROUTE_PASSES cuts the router's passes, for the test of
# the stage's own checks.
set passes {}
if { [info exists ::env(ECO_ROUTE_PASSES)] } {
  set passes [list -droute_end_iter $::env(ECO_ROUTE_PASSES)]
}
set attempts 0
while { 1 } {
  file delete -force $reports/eco_drc.rpt
  set route [list detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -output_maze $build/eco_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1 {*}$passes]
  set failed [catch { tee -variable route_log $route } message]
  if { !$failed } {
    break
  }
  set named {}
  foreach {match inst_name pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log] {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL" } {
      set net [[$inst findITerm $pin_name] getNet]
      dict set touched [$net getName] $net
      lappend named $net
    }
  }
  if { [incr attempts] > 2 || ![llength $named] } {
    error $message
  }
  foreach net $named {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $named] pins without an access point, their nets are routed again"
}

dict for {net_name rule} $rules {
  [$block findNet $net_name] setNonDefaultRule $rule
}

# route checks
# The router's last count in the log and the markers in its report must both read zero.
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if { ![llength $counts] || ![file exists $reports/eco_drc.rpt] } {
  error "the router's violation count cannot be read"
}
set log_count [lindex $counts end]
set report [open $reports/eco_drc.rpt]
set report_count [regexp -all {violation type} [read $report]]
close $report
puts "eco: router's last count $log_count, $report_count markers in eco_drc.rpt"
if { $log_count != 0 || $report_count != 0 } {
  error "the ECO route ends with $log_count violations ($report_count markers)"
}

# An ECO reroutes its own nets and the neighbours that the router pushes aside round them. Far
# more than that, and the block has been routed again rather than patched.
set moved 0
foreach net [$block getNets] {
  set net_name [$net getName]
  if { [$net isSpecial] || [dict exists $touched $net_name] } {
    continue
  }
  if { ![dict exists $signatures $net_name] || [dict get $signatures $net_name] ne [wire_signature $net] } {
    incr moved
  }
}
set moved_bound [expr { max(100, 20 * [dict size $touched]) }]
puts "eco: $moved nets outside the [dict size $touched] touched ones changed their wires (bound $moved_bound)"
if { $moved > $moved_bound } {
  error "the ECO route changed the wires of $moved other nets"
}

check_antennas -report_file $reports/eco_antennas.txt
if { ![design_is_routed] } {
  error "unrouted nets after the ECO route"
}

write_db $build/6_eco.odb

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_eco.spef
}
write_summary eco
