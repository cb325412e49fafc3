# parasitics of the routed wires
# The kit has one set of extraction rules, so one extraction serves both corners. The saved
# database is extracted in a session of its own (extract.tcl), which leaves this session's
# wires as the router made them. Placement estimates are made first, so that repair
# estimates only the nets that it changes and keeps the extracted values of every other net.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]
proc read_parasitics {db spef} {
  estimate_parasitics -placement
  set log [file rootname $spef].log
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec openroad -no_init -exit -threads 1 $::extract_script >& $log} message] || ![file exists $spef]} {
    error "extraction of $db failed (log $log): $message"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_parasitic_annotation
}

# Worst slack in ps: setup at SS and hold at SS and FF in mode func, and hold at the scan
# inputs for mode shift. Shift is timed with scan_en and test_mode free, because OpenSTA
# stops the clock at every clock gate whose SE is held at 1 and would leave the gated flops
# of every chain untimed. Hold does not depend on the period, so the shift clock's 10 ns
# makes no difference.
proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc slack_figures {} {
  set figures {}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach {corner check name} {slow max setup slow min hold fast min hold} {
    set scene [sta::find_scene $corner]
    dict set figures "func $name $corner" [picoseconds [sta::worst_slack_scene $scene $check]]
  }
  dict set figures "func setup TNS slow" [picoseconds [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set scan_inputs [get_pins -hierarchical */SI]
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -to $scan_inputs -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
      error "no hold path ends at a scan input at $corner"
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    dict set figures "shift hold $corner (scan inputs)" [format %.1f $worst]
  }
  dict set figures "max slew violations" [sta::max_slew_violation_count]
  dict set figures "worst slew, ps" [format %.1f [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]]
  dict set figures "max capacitance violations" [sta::max_capacitance_violation_count]
  return $figures
}
