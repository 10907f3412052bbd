# Timing and area summary of a placed stage, with the worst paths in full
proc report_stage {path} {
  set file [open $path w]
  puts $file "[[ord::get_db_block] getName] from flow/common/report.tcl, the worst of the corners loaded"
  close $file
  report_worst_slack -max -digits 1 >> $path
  report_tns -digits 1 >> $path
  report_worst_slack -min -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary >> $path
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $path
}
