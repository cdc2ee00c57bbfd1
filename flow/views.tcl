read_db $::env(BUILD_DIR)/7_final.odb

set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views

set block [ord::get_db_block]

# supply pins on M8
# The grid takes its pins from the M9 straps only. The M8 straps are added to the supply pins of the
# abstract, so that the chip can join them too. This session writes no database.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pinned [[$box getTechLayer] getName] 1
    }
  }
  if { [dict exists $pinned M8] } {
    continue
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" } {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# the layer's area less the given boxes, as rectangles in slabs along x
proc free_area { width height boxes } {
  set edges [list 0 $width]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if { $x1 <= $left && $x2 >= $right } {
        lappend covered [list $y1 $y2]
      }
    }
    set bottom 0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y1 y2
      if { $y1 > $bottom } {
        lappend rects [list $left $bottom $right $y1]
      }
      set bottom [expr { max($bottom, $y2) }]
    }
    if { $bottom < $height } {
      lappend rects [list $left $bottom $right $height]
    }
  }
  return $rects
}

# abstract
write_abstract_lef -bloat_occupied_layers $views/jcu.lef

# M8 and M9 hold nothing but the supply straps, and the bloated abstract covers them, pins included,
# with one obstruction. Those two layers are obstructed around the pins instead, so that the chip's
# bumps and grid can land on the straps.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supply_boxes {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend supply_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set file [open $views/jcu.lef]
set lef [read $file]
close $file
foreach layer {M8 M9} {
  set obstruction "    LAYER $layer ;\n"
  foreach rect [free_area [$die dx] [$die dy] [dict get $supply_boxes $layer]] {
    append obstruction "     RECT  [join [lmap value $rect { expr { $value / double($dbu) } }]] ;\n"
  }
  if { ![regsub -line "^ *LAYER $layer ;\n *RECT +0 0 \[0-9.\]+ \[0-9.\]+ ;\n" $lef $obstruction lef] } {
    error "the abstract has no obstruction on $layer"
  }
}
set file [open $views/jcu.lef w]
puts -nonewline $file $lef
close $file

# netlists
# jcu_pwr.v is the netlist as laid out, taps, fill and decaps included, with their supply pins. jcu.v
# leaves out the cells without function, for simulation and equivalence.
write_verilog -include_pwr_gnd $views/jcu_pwr.v

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/jcu.v
