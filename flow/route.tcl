# Timing after global routing and its repair

source [file join [file dirname [info script]] timing_report.tcl]

set timing_report $::env(REPORTS_DIR)/5_grt_timing.rpt
file delete $timing_report
obr_report_slack $timing_report "Global-route parasitics, after repair"
