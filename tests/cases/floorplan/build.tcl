set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

foreach group {INVBUF SEQ} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

set db [ord::get_db]
set tech [$db getTech]
set core_width 172.8
set core_height 108.0

# netlist with a few ports of each interface, 15 scan chains of 20 flops on clk and one of 12 on
# s_axi_aclk, and enough logic for 54% of the core with the flops counted at their plain twin's area
set netlist [open $::env(CASE_DIR)/jcu.v w]
puts $netlist {module jcu (clk, rst_n, scan_en, scan_in, scan_out, vis_valid, vis_ready, vis_data, cor_valid, cor_ready,
  cor_data, jm_valid, jm_ready, jm_data, s_axi_aclk, s_axi_aresetn, s_axi_awvalid, s_axi_rvalid, s_axi_rdata);
  input clk, rst_n, scan_en, vis_valid, cor_ready, jm_valid, s_axi_aclk, s_axi_aresetn, s_axi_awvalid;
  input [15:0] scan_in;
  input [1:0] vis_data;
  input [1:0] jm_data;
  output vis_ready, cor_valid, jm_ready, s_axi_rvalid;
  output [15:0] scan_out;
  output [1:0] cor_data;
  output [1:0] s_axi_rdata;
  assign vis_ready = rst_n;
  assign cor_valid = rst_n;
  assign cor_data = {rst_n, rst_n};
  assign jm_ready = rst_n;
  assign s_axi_rvalid = rst_n;
  assign s_axi_rdata = {rst_n, rst_n};}
puts $netlist "  wire gated_clk;"
puts $netlist "  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(vis_valid), .SE(scan_en), .GCLK(gated_clk));"

# Chain 0 runs behind the clock gate and chain 1 through a buffer, as the flow can leave them.
set flops 0
for { set k 0 } { $k < 16 } { incr k } {
  set length [expr { $k == 15 ? 12 : 20 }]
  set clock [expr { $k == 15 ? "s_axi_aclk" : ($k == 0 ? "gated_clk" : "clk") }]
  set previous "scan_in\[$k\]"
  for { set i 0 } { $i < $length } { incr i } {
    set output [expr { $i == $length - 1 ? "scan_out\[$k\]" : "chain${k}_q$i" }]
    if { $i < $length - 1 } {
      puts $netlist "  wire $output;"
    }
    puts $netlist "  SDFHx1_ASAP7_75t_L chain${k}_flop$i (.CLK($clock), .D(rst_n), .SE(scan_en), .SI($previous), .QN($output));"
    set previous $output
    incr flops
    if { $k == 1 && $i == 9 } {
      puts $netlist "  wire chain1_buffered;"
      puts $netlist "  BUFx2_ASAP7_75t_L chain1_buffer (.A($output), .Y(chain1_buffered));"
      set previous chain1_buffered
    }
  }
}

proc area { name } {
  global db
  set master [$db findMaster $name]
  return [expr { double([$master getWidth]) * [$master getHeight] / 1e6 }]
}
set ram_area [expr { 4 * [area fakeram_256x128] }]
set used [expr { $ram_area + $flops * [area DFFHQNx1_ASAP7_75t_L] + [area ICGx1_ASAP7_75t_L] + [area BUFx2_ASAP7_75t_L] }]
set count [expr { int((0.54 * $core_width * $core_height - $used) / [area CKINVDCx20_ASAP7_75t_L]) }]
for { set i 0 } { $i < $count } { incr i } {
  puts $netlist "  CKINVDCx20_ASAP7_75t_L logic$i (.A(rst_n));"
}
for { set k 0 } { $k < 4 } { incr k } {
  puts $netlist "  fakeram_256x128 u_ram_$k (.clk(clk));"
}
puts $netlist "endmodule"
close $netlist

read_verilog $::env(CASE_DIR)/jcu.v
link_design jcu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
}

# outline, 1.6:1 with a 1.08 um margin
set margin 1.08
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M5-M6

# tables in two facing pairs
set ram [$db findMaster fakeram_256x128]
set ram_width [expr { double([$ram getWidth]) / $dbu }]
set ram_height [expr { double([$ram getHeight]) / $dbu }]
set column 20.0
set channel 20.0
# place_macro puts the origin on the 48 nm M4 pitch, so the pairs sit a fraction below the north edge
set ram_y [expr { floor(($margin + $core_height - $ram_height) / 0.048) * 0.048 }]
set pair_width [expr { 2 * $ram_width + $channel }]
set west_x [expr { $margin + $column }]
set east_x [expr { $margin + $core_width - $column - $pair_width }]
foreach {k x orientation} [list \
  0 $west_x MY \
  1 [expr { $west_x + $ram_width + $channel }] R0 \
  2 $east_x MY \
  3 [expr { $east_x + $ram_width + $channel }] R0] {
  set inst [$block findInst u_ram_$k]
  place_macro -macro_name u_ram_$k -location [list $x $ram_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# pins on their edges
proc pin { name layer x y } {
  global tech dbu
  set width [expr { double([[$tech findLayer $layer] getWidth]) / $dbu }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list [expr { 4 * $width }] [expr { 4 * $width }]] -force_to_die_boundary
}

set y 10.0
foreach name {vis_valid vis_ready vis_data[0] vis_data[1]} {
  pin $name M4 0 $y
  set y [expr { $y + 5 }]
}
set y 10.0
foreach name {cor_valid cor_ready cor_data[0] cor_data[1]} {
  pin $name M6 $die_width $y
  set y [expr { $y + 5 }]
}
set x 80.0
foreach name {jm_valid jm_ready jm_data[0] jm_data[1] s_axi_aclk s_axi_aresetn s_axi_awvalid s_axi_rvalid s_axi_rdata[0] s_axi_rdata[1]} {
  pin $name M5 $x $die_height
  set x [expr { $x + 2 }]
}
set middle [expr { $die_width / 2 }]
pin clk M5 $middle 0
pin rst_n M5 [expr { $middle - 2 }] 0
pin scan_en M5 [expr { $middle + 2 }] 0
for { set k 0 } { $k < 16 } { incr k } {
  set x [expr { 5 + 10 * $k }]
  pin "scan_in\[$k\]" M7 $x 0
  pin "scan_out\[$k\]" M7 [expr { $x + 1 }] 0
}

# supply mesh on M8 and M9
foreach {name offset} {VDD 10 VSS 35} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  for { set x $offset } { $x < $die_width } { set x [expr { $x + 50 }] } {
    odb::dbSBox_create $swire [$tech findLayer M9] [expr { round(($x - 0.8) * $dbu) }] 0 \
      [expr { round(($x + 0.8) * $dbu) }] [expr { round($die_height * $dbu) }] STRIPE
  }
  for { set y $offset } { $y < $die_height } { set y [expr { $y + 50 }] } {
    odb::dbSBox_create $swire [$tech findLayer M8] 0 [expr { round(($y - 0.8) * $dbu) }] \
      [expr { round($die_width * $dbu) }] [expr { round(($y + 0.8) * $dbu) }] STRIPE
  }
}

set cells {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP" } {
    lappend cells $inst
  }
}

# cells packed into the rows between the taps
set taps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows [lsort -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }} }} [$block getRows]]
set site [expr { round(0.054 * $dbu) }]
set next 0
foreach row $rows {
  set box [$row getBBox]
  set blocked [expr { [dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {} }]
  set x [$box xMin]
  while { $next < [llength $cells] } {
    set inst [lindex $cells $next]
    set width [[$inst getMaster] getWidth]
    foreach span $blocked {
      lassign $span low high
      if { $x < $high && $x + $width > $low } {
        set x [expr { $high + ($site - ($high - [$box xMin]) % $site) % $site }]
      }
    }
    if { $x + $width > [$box xMax] } {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set x [expr { $x + $width }]
    incr next
  }
}
if { $next < [llength $cells] } {
  error "[expr { [llength $cells] - $next }] cells did not fit"
}

write_db $::env(CASE_DIR)/good.odb
