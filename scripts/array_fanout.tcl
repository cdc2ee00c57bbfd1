source [file join [file dirname [info script]] read_layout.tcl]

set path [expr { [info exists ::env(DB)] ? $::env(DB) : "build/jcu/7_final.odb" }]
set limit 24

if { [catch {
  # the array instance, as the top module names it
  set array ""
  foreach file [glob rtl/*.sv] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if { [regexp {\mmodule\s+jcu\s*[#(]} $text] } {
      regexp {\mjcu_array\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $text -> array
    }
  }
  if { $array eq "" } {
    error "cannot find the jcu_array instance in the top module"
  }

  set block [read_layout $path]
  set registers 0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match "$array/*" [$inst getName]] || ![$master isSequential] || [$master isBlock]
      || [string match ICG* [$master getName]] } {
      continue
    }
    incr registers
    set sinks 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          incr sinks
        }
      }
      foreach port [$net getBTerms] {
        if { [$port getIoType] eq "OUTPUT" } {
          incr sinks
        }
      }
    }
    lappend counts [list $sinks [$inst getName]]
  }
  if { $registers == 0 } {
    error "no register under $array/ in $path"
  }
  set counts [lsort -integer -decreasing -index 0 $counts]
} message] } {
  puts $message
  result array_max_sinks - FAIL
}

puts "$path: $registers registers under $array/, the most loaded:"
foreach entry [lrange $counts 0 4] {
  puts "  [lindex $entry 0] [lindex $entry 1]"
}
set worst [lindex $counts 0 0]
result array_max_sinks $worst [expr { $worst <= $limit ? "PASS" : "FAIL" }]
