proc write_summary { stage } {
  global build corners
  set reports $build/reports
  file mkdir $reports

  set summary [open $reports/${stage}_summary.txt w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts $summary [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
      $corner $setup $setup_tns $hold $hold_tns]
  }
  foreach clock {clk clk_axi} {
    set line [format "%-8s mean insertion" $clock]
    foreach corner $corners {
      append line [format "  %s %6.1f ps" $corner [mean_clock_arrival $clock $corner]]
    }
    puts $summary $line
  }
  foreach corner $corners {
    puts $summary [format "%-6s clk minus clk_axi %6.1f ps" $corner \
      [expr { [mean_clock_arrival clk $corner] - [mean_clock_arrival clk_axi $corner] }]]
  }
  close $summary

  report_clock_latency -scenes slow > $reports/${stage}_clocks.txt
  report_clock_latency -scenes fast >> $reports/${stage}_clocks.txt
  report_clock_skew -setup -scenes slow >> $reports/${stage}_clocks.txt
  report_clock_skew -hold -scenes fast >> $reports/${stage}_clocks.txt

  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
  tee -quiet -file $reports/${stage}_area.txt { report_design_area }

  puts [exec cat $reports/${stage}_summary.txt $reports/${stage}_area.txt]
}
