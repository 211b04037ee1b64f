proc report_stage {name} {
  global report_dir corners
  sta::redirect_file_begin $report_dir/$name.rpt
  puts "stage $name"
  foreach scene $corners {
    foreach {side label} {max setup min hold} {
      set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
      set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
      puts [format "%s_%s wns %.1f tns %.1f" $label $scene [expr {min(0.0, $slack * 1e12)}] [expr {$tns * 1e12}]]
    }
  }
  report_design_area

  puts "\nCHECK SETUP"
  check_setup -verbose

  puts "\nWORST ENDPOINTS AT [lindex $corners 0]"
  report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 20 -format end
  puts "\nWORST HOLD ENDPOINTS AT [lindex $corners end]"
  report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 10 -format end
  puts "\nWORST PATH AT [lindex $corners 0]"
  report_checks -path_delay max -scenes [lindex $corners 0] -fields {fanout capacitance slew} -digits 1
  puts "\nCELL USAGE"
  report_cell_usage
  sta::redirect_file_end
}
