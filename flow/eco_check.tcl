# Router rule check of a saved database in windows, in a session of its own
# Reads ECO_CHECK_DB and the windows in ECO_CHECK_BOXES (one "xmin ymin xmax ymax" in
# database units a line), runs the router's own rule check in each, and writes every marker
# to ECO_CHECK_REPORT. A fresh session reads every net as an ordinary routed net, as
# sign-off's routing check does.
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set file [open $::env(ECO_CHECK_BOXES)]
set boxes [split [string trim [read $file]] \n]
close $file
set report [open $::env(ECO_CHECK_REPORT) w]
set index 0
foreach box $boxes {
  incr index
  set part $::env(ECO_CHECK_REPORT).$index
  drt::check_drc -box $box -output_file $part -marker_name eco_check_$index
  if {![file exists $part]} {
    error "the rule check of window $box wrote no report"
  }
  set file [open $part]
  puts -nonewline $report [read $file]
  close $file
  file delete $part
}
close $report
puts "ECO CHECK FINISHED: [llength $boxes] windows"
