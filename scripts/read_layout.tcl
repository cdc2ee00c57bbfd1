proc read_layout { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  if { [file extension $path] eq ".def" } {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef/fakeram_256x128.lef
    read_def $path
  } else {
    read_db $path
  }
  return [ord::get_db_block]
}

proc is_physical { master } {
  return [expr { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] }]
}

proc result { name value verdict } {
  puts "RESULT $name $value $verdict"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}
