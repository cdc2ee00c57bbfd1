read_db $::env(ECO_BASE)
source flow/corners.tcl
source flow/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R}

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# parasitics
# Sign-off's own extraction is preferred, since the repair then sees the slack that sign-off reports.
# Without it the flow's extraction of the base database serves.
set signoff_parasitics build/signoff/jcu/parasitics
foreach corner $corners {
  set spef $signoff_parasitics/[dict get {slow SS typical TT fast FF} $corner].spef
  if { ![file exists $spef] } {
    set spef [file rootname $::env(ECO_BASE)].spef
  }
  puts "$corner parasitics from $spef"
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M5-M6

# cells before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# repair
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 6 -verbose

# Only new and resized cells may move, so every other cell is locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of touched nets
set added 0
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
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
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets to reroute"
global_route -end_incremental

# fill ahead of the detailed route
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect

# detailed route
# On a routed block the router can stop with DRT-1231 on nets that were not touched. Their wires
# must then be destroyed as well before the route is run again.
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $build/route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $reports/route_antennas.txt
if { ![design_is_routed] } {
  error "unrouted nets after the ECO route"
}

write_db $build/6_route.odb
