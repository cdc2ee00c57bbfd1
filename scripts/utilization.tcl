source [file join [file dirname [info script]] read_layout.tcl]

set floorplan_path [expr { [info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/jcu/2_floorplan.odb" }]
set final_path [expr { [info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/jcu/7_final.odb" }]

# Cell, macro and core area of a block in um2. The outline was sized from the synthesized netlist, so
# at the floorplan scan flops count at the area of the flop they replaced, and taps and the tie cells
# that the floorplan gives each constant load are left out.
proc areas { block stage } {
  set db [[$block getChip] getDb]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
      continue
    }
    if { $stage eq "floorplan" } {
      if { [is_physical $master] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW} } {
        continue
      }
      if { [regexp {^SDF([HL])x([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt] } {
        set master [$db findMaster DFF${edge}QNx${size}_ASAP7_75t_$vt]
        if { $master eq "NULL" } {
          error "no plain flop for [[$inst getMaster] getName]"
        }
      }
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  set core [expr { double([[$block getCoreArea] area]) / $dbu / $dbu }]
  return [list $cells $macros $core]
}

if { [catch {
  set floorplan_block [read_layout $floorplan_path]
  if { [file normalize $final_path] eq [file normalize $floorplan_path] } {
    set final_block $floorplan_block
  } else {
    if { ![file readable $final_path] } {
      error "cannot read $final_path"
    }
    set final_db [odb::dbDatabase_create]
    odb::read_db $final_db $final_path
    set final_block [[$final_db getChip] getBlock]
  }

  lassign [areas $floorplan_block floorplan] cells macros core
  set start [expr { 100.0 * ($cells + $macros) / $core }]
  puts [format "%s: synthesized cells %.1f um2, macros %.1f um2, core %.1f um2" $floorplan_path $cells $macros $core]

  lassign [areas $final_block final] cells macros core
  set final [expr { 100.0 * ($cells + $macros) / $core }]
  puts [format "%s: cells and taps %.1f um2, macros %.1f um2, core %.1f um2" $final_path $cells $macros $core]
} message] } {
  puts $message
  result utilization_start_pct - FAIL
}

puts [format "FIGURE utilization_final_pct %.1f" $final]

# two points either way, as the floorplan check in CI allows
result utilization_start_pct [format %.1f $start] [expr { abs($start - 54.0) <= 2.0 ? "PASS" : "FAIL" }]
