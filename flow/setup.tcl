set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set sdc_file $::env(PROJECT_ROOT)/constraints/func.sdc

# kit liberty warnings: arcs from output pins, and RVT arcs that differ between corners
suppress_message STA 1212
suppress_message STA 1111

# the SRAM's one typical view serves both corners
suppress_message STA 1140

proc read_technology {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_128x64.lef
}

# Standard cells come first, so that the session takes their units (ps, fF).
proc read_libraries {} {
  global platform
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $::env(ASAP7_USE_VT) {
      foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $file]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
  }
}

proc open_stage {name} {
  global build
  read_libraries
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# A constraint whose name matches nothing only warns in OpenSTA. Every warning
# raised while the SDC is read stops the flow.
proc read_constraints {} {
  global sdc_file
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::flow_sta_warn
  proc ::sta::sta_warn {id msg} {
    lappend ::sdc_warnings "STA-$id $msg"
    ::sta::flow_sta_warn $id $msg
  }
  set failed [catch {read_sdc $sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::sta::flow_sta_warn ::sta::sta_warn
  if {$failed} {
    error "reading $sdc_file failed: $message"
  }
  if {[llength $::sdc_warnings]} {
    error "constraints name objects that do not exist: [join $::sdc_warnings {; }]"
  }

  # Scan enable and test mode switch only in mode shift, whose clock is ten times slower. The
  # flow leaves them free, so that shift paths get hold repair, but drops their setup checks
  # against the functional clock. Sign-off's mode shift times them.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "timing constraints are incomplete (check_setup above)"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not placed and fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name has orientation [$inst getOrient], which turns its M4 pins off their tracks"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid} {
        error "macro $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {![llength $macros]} {
    error "the design has no macros"
  }
}

# every supply pin on its net, and both nets whole
proc check_supplies {} {
  set block [ord::get_db_block]
  global_connect
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "supply net $net is not whole: $message"
    }
  }
}

# setup and hold at the stage's parasitics, with scan and test held off as in mode func
proc timing_report {report} {
  file mkdir [file dirname $report]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  report_checks -corner slow -path_delay max -format end -group_path_count 10 > $report
  report_checks -corner fast -path_delay min -format end -group_path_count 10 >> $report
  report_checks -corner slow -path_delay max -fields {slew cap fanout} >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# hold repair with the delay cells
# The platform bars every cell of fractional drive, the HB delay cells among them. Hold repair
# alone may use those: one HB4xp67 gives about 30 ps at FF where a BUFx2 gives 11, at 1.4
# times the area, so far fewer cells fix the same miss.
proc repair_hold {args} {
  set cells [get_lib_cells $::env(HOLD_BUFFERS)]
  unset_dont_use $cells
  repair_timing -hold {*}$args
  set_dont_use $cells
}
