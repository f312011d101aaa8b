# Parasitics and timing of the routed design at each corner

source [file join [file dirname [info script]] timing_report.tcl]

# ASAP7 has one set of extraction rules, so both corners get the same
# parasitics. Each is still read with -corner, because one plain read_spef
# leaves the fast corner's hold a few picoseconds off sign-off's.
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
  file copy -force $::env(RESULTS_DIR)/6_final.spef $spef
  read_spef -corner $corner $spef
}

set timing_report $::env(REPORTS_DIR)/6_final_timing.rpt
file delete $timing_report
obr_report_slack $timing_report "Routed, extracted parasitics"
report_clock_skew >> $timing_report
