source [file join [file dirname [info script]] read_layout.tcl]

set path [expr { [info exists ::env(DB)] ? $::env(DB) : "build/jcu/7_final.odb" }]

if { [catch {
  set block [read_layout $path]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [is_physical $master] } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  if { $cells == 0 } {
    error "$path holds no standard cells"
  }
  set share [expr { 100.0 * $slvt / $cells }]
} message] } {
  puts $message
  result slvt_share_pct - FAIL
}

puts [format "%s: %d of %d cells are SLVT" $path $slvt $cells]
result slvt_share_pct [format %.1f $share] [expr { $share <= 35.0 ? "PASS" : "FAIL" }]
