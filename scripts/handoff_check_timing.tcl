source [file join [file dirname [info script]] handoff_check_setup.tcl]

# HANDOFF_TIMING names a mode whose constraints are read, or ports for the slacks that the
# timing models are compared with.
set tag $::env(HANDOFF_CORNER)
set kind $::env(HANDOFF_TIMING)

# the logic netlist, linked with the kit's libraries and the SRAM's
section netlist/liberty/$tag {
  require_file $views/mmcs.v
  read_corners $tag
  read_verilog $views/mmcs.v
  link_design mmcs
  set boxes {}
  foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq "NULL"} {
      lappend boxes "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  result [expr {![llength $boxes]}] netlist/liberty/$tag \
    "[llength [get_cells *]] cells, [llength $boxes] without a Liberty cell[first $boxes]"
}

# Every net with a load must be annotated. A driver without loads (an unread SRAM bit,
# a clock tree's dummy load) has no wire, and its report entry is ignored.
section spef/$tag {
  require_file $views/mmcs_$tag.spef
  read_spef $views/mmcs_$tag.spef
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set unloaded 0
  set loaded {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net {}
    if {[llength [set pin [get_pins -quiet $name]]]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  result [expr {![llength $loaded]}] spef/$tag "[llength $loaded] loaded drivers unannotated[first $loaded], $unloaded without loads"
}

# the specification's clocks in each mode, ps
set mode_clocks {
  func {clk 1000 cfg_clk 10000}
  shift {clk 10000 cfg_clk 10000}
}

if {$kind in {func shift}} {
  section sdc/$kind/$tag {
    set sdc $views/mmcs_$kind.sdc
    require_file $sdc
    with_output_to_variable messages [list read_sdc $sdc]
    set warnings [regexp -all -inline -line {^Warning.*$} $messages]
    result [expr {![llength $warnings]}] sdc/$kind/$tag/read "[llength $warnings] warnings[first $warnings]"

    set clocks {}
    foreach clock [all_clocks] {
      dict set clocks [get_name $clock] [expr {round([get_property $clock period])}]
    }
    set expected [dict get $mode_clocks $kind]
    result [expr {[lsort -stride 2 $clocks] eq [lsort -stride 2 $expected]}] sdc/$kind/$tag/clocks "$clocks, specification $expected"

    # The kit's clock gate passes no rising edge in OpenSTA while SE is held at 1, so in mode
    # shift the registers behind the gates have no check. Their endpoints are counted only.
    set categories {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
    if {$kind eq "func"} {
      lappend categories -unconstrained_endpoints
    }
    with_output_to_variable messages [list check_setup -verbose {*}$categories]
    set lines [regexp -all -inline -line {^Warning.*$} $messages]
    result [expr {![llength $lines]}] sdc/$kind/$tag/check_setup "[llength $lines] findings[first $lines]"
    if {$kind eq "shift"} {
      with_output_to_variable messages { check_setup -unconstrained_endpoints }
      set count 0
      regexp {(\d+) unconstrained endpoints} $messages -> count
      puts "NOTE sdc/shift/$tag/unconstrained $count endpoints without a check, behind clock gates that SE holds open"
    }

    set_operating_conditions -analysis_type on_chip_variation
    puts [format "NOTE timing/$kind/$tag setup %.1f ps, hold %.1f ps (%s parasitics)" \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $::env(HANDOFF_PARASITICS)]
  }
} else {
  section ports/$tag {
    file delete $work/check/ports_$tag.txt
    comparison_constraints
    set rows [port_slacks]
    set file [open $work/check/ports_$tag.txt w]
    puts $file [join $rows "\n"]
    close $file
    result [expr {[llength $rows] > 0}] ports/$tag "[llength $rows] ports with paths to their clock's registers"
  }
}

finish
