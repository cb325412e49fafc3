source [file join [file dirname [info script]] handoff_check_setup.tcl]

set tag $::env(HANDOFF_CORNER)
set tolerance $::env(HANDOFF_MODEL_TOLERANCE)
set output_hold_limit $::env(HANDOFF_OUTPUT_HOLD_LIMIT)

# A top with one instance of the block takes the logic netlist's ports, so a port that the
# model lacks stops the link.
proc write_top {netlist path} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;} $text]
  if {![llength $declarations]} {
    error "$netlist declares no ports"
  }
  set names [lmap line $declarations {regsub {^.*\s(\w+)\s*;$} [string trim $line] {\1}}]
  set file [open $path w]
  puts $file "module handoff_top ([join $names {, }]);"
  foreach line $declarations {
    puts $file "  [string trim $line]"
  }
  puts $file "  mmcs block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
}

section model/read/$tag {
  require_file $views/mmcs_$tag.lib
  read_liberty $views/mmcs_$tag.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
  write_top $views/mmcs.v $work/check/top_$tag.v
  read_verilog $work/check/top_$tag.v
  link_design handoff_top
  set cell [get_lib_cells mmcs_$tag/mmcs]
  result [expr {[llength $cell] == 1}] model/read/$tag "[llength [get_lib_pins mmcs_$tag/mmcs/*]] pins in cell mmcs of library mmcs_$tag"
}

section model/compare/$tag {
  require_file $work/check/ports_$tag.txt
  set file [open $work/check/ports_$tag.txt]
  set flat {}
  foreach row [split [string trim [read $file]] "\n"] {
    dict set flat [lindex $row 0] [lrange $row 1 2]
  }
  close $file

  comparison_constraints
  set rows [port_slacks]
  set only_model {}
  set table {}
  set worst {}
  foreach row $rows {
    lassign $row port setup hold
    if {![dict exists $flat $port]} {
      lappend only_model $port
      continue
    }
    lassign [dict get $flat $port] flat_setup flat_hold
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}]
    foreach {check model netlist} [list setup $setup $flat_setup hold $hold $flat_hold] {
      set difference [expr {$model - $netlist}]
      lappend table [format "%-24s %-6s %-5s %9.1f %9.1f %7.1f" $port $direction $check $model $netlist $difference]
      set key "$direction $check"
      if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $port $model $netlist]
      }
    }
  }
  set file [open $work/check/model_$tag.txt w]
  puts $file [format "%-24s %-6s %-5s %9s %9s %7s" port side check model netlist diff]
  puts $file [join $table "\n"]
  close $file

  set absent [expr {[dict size $flat] - [llength $rows] + [llength $only_model]}]
  result [expr {![llength $only_model] && !$absent}] model/ports/$tag \
    "[llength $rows] ports timed in the model, [dict size $flat] in the netlist, $absent only in the netlist,\
    [llength $only_model] only in the model[first $only_model]"
  foreach key {{input setup} {input hold} {output setup} {output hold}} {
    set item model/[join $key _]/$tag
    if {![dict exists $worst $key]} {
      result 0 $item "no port compared"
      continue
    }
    lassign [dict get $worst $key] difference port model netlist
    set limit [expr {$key eq "output hold" ? $output_hold_limit : $tolerance}]
    result [expr {abs($difference) <= $limit}] $item \
      [format "largest difference %+.1f ps at %s (model %.1f ps, netlist %.1f ps), limit %s ps" $difference $port $model $netlist $limit]
  }
}

finish
