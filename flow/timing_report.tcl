# Slack summary appended to a stage report

proc obr_report_slack { file title } {
  set stream [open $file a]
  puts $stream "\n$title"
  close $stream
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 0 >> $file
  report_checks -path_delay max -group_path_count 1 -format end >> $file
  report_checks -path_delay min -group_path_count 1 -format end >> $file
}
