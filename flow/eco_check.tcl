# Router rule check of a saved database in windows, in a session of its own
# Reads ECO_CHECK_DB and the windows in ECO_CHECK_BOXES (one "xmin ymin xmax ymax" in
# database units a line) and runs the router's own rule check in each. A fresh session
# reads every net as an ordinary routed net, as sign-off's routing check does.
#
# In a window of 20 um the check also reports markers that name one net alone, mostly
# end-of-line keep-out and spacing at that net's own line ends, which the same check in a
# window of 2 * ECO_CHECK_CONFIRM um centred on the marker does not repeat. On the block of
# round 1 of run eco11 the windows held 778 markers, 25 of them at the 200 routed nets, and
# sign-off's routing check on that block found exactly those 25 (21 corner spacing, 4
# shorts), each of which the centred check repeats. So each marker that names a net of
# ECO_CHECK_NETS (one name a line) is checked again centred, and goes to ECO_CHECK_REPORT
# if that check repeats it (same rule, layer and box), else to ECO_CHECK_REPORT.unconfirmed.
# Markers that name none of those nets are not written.
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set file [open $::env(ECO_CHECK_BOXES)]
set boxes [split [string trim [read $file]] \n]
close $file
set file [open $::env(ECO_CHECK_NETS)]
set listed {}
foreach name [split [string trim [read $file]] \n] {
  dict set listed [string map {\\ {}} $name] 1
}
close $file

# Each marker of a report as {text type layer box sources}, box in database units.
proc read_markers {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\n?}
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] / 8 != [regexp -all {violation type:} $text]} {
    error "$report: [regexp -all {violation type:} $text] markers, [expr {[llength $found] / 8}] read"
  }
  foreach {all type sources x1 y1 x2 y2 layer} $found {
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set names [lmap source $sources {
      expr {[regexp {^net:(.*)$} $source -> name] ? [string map {\\ {}} $name] : [continue]}
    }]
    lappend markers [list $all $type $layer $box $names]
  }
  return $markers
}

set index 0
set named {}
foreach box $boxes {
  incr index
  set part $::env(ECO_CHECK_REPORT).$index
  drt::check_drc -box $box -output_file $part -marker_name eco_check_$index
  if {![file exists $part]} {
    error "the rule check of window $box wrote no report"
  }
  foreach marker [read_markers $part] {
    lassign $marker all type layer marker_box names
    if {[llength [lmap name $names {expr {[dict exists $listed $name] ? $name : [continue]}}]]} {
      dict set named [list $type $layer $marker_box] $all
    }
  }
  file delete $part
}

set confirm [expr {round($::env(ECO_CHECK_CONFIRM) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set report [open $::env(ECO_CHECK_REPORT) w]
set unconfirmed [open $::env(ECO_CHECK_REPORT).unconfirmed w]
set confirmed 0
dict for {key all} $named {
  lassign $key type layer marker_box
  lassign $marker_box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set part $::env(ECO_CHECK_REPORT).confirm
  drt::check_drc -box [list [expr {$x - $confirm}] [expr {$y - $confirm}] [expr {$x + $confirm}] [expr {$y + $confirm}]] \
    -output_file $part -marker_name eco_confirm
  if {![file exists $part]} {
    error "the centred rule check at $x $y wrote no report"
  }
  set repeated 0
  foreach marker [read_markers $part] {
    lassign $marker other_all other_type other_layer other_box
    if {$other_type eq $type && $other_layer eq $layer
        && [tcl::mathfunc::max {*}[lmap a $marker_box b $other_box {expr {abs($a - $b)}}]] <= 1} {
      set repeated 1
    }
  }
  file delete $part
  if {$repeated} {
    puts -nonewline $report $all
    incr confirmed
  } else {
    puts -nonewline $unconfirmed $all
  }
}
close $report
close $unconfirmed
puts "ECO CHECK FINISHED: [llength $boxes] windows, [dict size $named] markers at the listed nets, $confirmed repeated"
