# Hold buffers of a repaired database by cause. Each buffer whose name starts with HOLD_PREFIX
# is charged to the endpoint with the least hold slack among the pins it reaches, and that
# endpoint's worst hold path at each corner gives the launching and capturing clock gates,
# the skew between them and the kind of path. Writes HOLD_TABLE (one row a buffer) and prints
# the summary.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_technology
read_libraries
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set prefix $::env(HOLD_PREFIX)

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# timing endpoints in a buffer's fanout, through any gates
proc endpoints {inst} {
  set found {}
  set seen [dict create]
  set nets [list [[output_iterm $inst] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# the clock gate above a register's clock pin, or the root port
proc clock_gate {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return port
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
}

proc leaf_net {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return port
  }
  get_full_name [get_nets -of_objects $pin]
}

proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

proc clock_pin {pin} {
  if {[is_port $pin]} {
    return ""
  }
  set inst [get_cells -of_objects $pin]
  foreach name {CLK clk} {
    set clock [get_pins -quiet [get_full_name $inst]/$name]
    if {$clock ne ""} {
      return [get_full_name $clock]
    }
  }
  return ""
}

proc path_kind {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[is_port $start]} {
    return "input port"
  }
  if {[is_port $end]} {
    return "output port"
  }
  set start_cell [get_cells -of_objects $start]
  set end_cell [get_cells -of_objects $end]
  if {[string match *fakeram* [get_property $start_cell ref_name]]} {
    return "SRAM output"
  }
  if {[string match *fakeram* [get_property $end_cell ref_name]]} {
    return "SRAM input"
  }
  if {[get_property $end name] eq "SI"} {
    return "scan shift"
  }
  set logic 0
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || $cell eq $start_cell || $cell eq $end_cell} continue
    if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
      set logic 1
      break
    }
  }
  expr {$logic ? "flop to flop, logic" : "flop to flop, no logic"}
}

# worst hold path to each endpoint, at each corner
set paths {}
proc endpoint_paths {endpoint} {
  global paths
  if {[dict exists $paths $endpoint]} {
    return [dict get $paths $endpoint]
  }
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports $endpoint]
  }
  set result {}
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      dict set result $corner {}
      continue
    }
    set start [get_property $path startpoint]
    set launch_pin [clock_pin $start]
    set capture_pin [clock_pin [get_property $path endpoint]]
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    set skew [expr {[$path target_clk_delay] * 1e12 - $launch}]
    dict set result $corner [list [get_property $path slack] $skew [get_full_name $start] $launch_pin $capture_pin [path_kind $path]]
  }
  dict set paths $endpoint $result
  return $result
}

set mean_fast [mean_clock_arrival clk fast]
set port_offsets {}
set table [open $::env(HOLD_TABLE) w]
puts $table "buffer\tendpoint\tcorner\tslack_ps\tskew_fast_ps\tskew_slow_ps\tkind\tlaunch_gate\tcapture_gate\tlaunch_leaf\tcapture_leaf\tstartpoint"
set summary [dict create]
set gates [dict create]
set buffers 0
foreach inst [$block getInsts] {
  regsub {^.*[./]} [$inst getName] {} leaf_name
  if {![string match $prefix* $leaf_name] || ![is_buffer $inst]} continue
  incr buffers
  set worst ""
  foreach endpoint [lsort -unique [endpoints $inst]] {
    set result [endpoint_paths $endpoint]
    foreach corner {fast slow} {
      set row [dict get $result $corner]
      if {![llength $row]} continue
      if {$worst eq "" || [lindex $row 0] < [lindex $worst 1]} {
        set worst [list $endpoint [lindex $row 0] $corner]
      }
    }
  }
  if {$worst eq ""} {
    puts $table "[$inst getName]\t-\t-\t-\t-\t-\tno timed endpoint\t-\t-\t-\t-\t-"
    dict incr summary "no timed endpoint"
    continue
  }
  lassign $worst endpoint slack corner
  set result [endpoint_paths $endpoint]
  lassign [dict get $result $corner] slack skew start launch_pin capture_pin kind
  set skew_fast [expr {[llength [dict get $result fast]] ? [lindex [dict get $result fast] 1] : "-"}]
  set skew_slow [expr {[llength [dict get $result slow]] ? [lindex [dict get $result slow] 1] : "-"}]
  set launch_gate [expr {$launch_pin eq "" ? "port" : [clock_gate $launch_pin]}]
  set capture_gate [expr {$capture_pin eq "" ? "port" : [clock_gate $capture_pin]}]
  set launch_leaf [expr {$launch_pin eq "" ? "port" : [leaf_net $launch_pin]}]
  set capture_leaf [expr {$capture_pin eq "" ? "port" : [leaf_net $capture_pin]}]
  puts $table [join [list [$inst getName] $endpoint $corner [format %.1f $slack] [format %.1f $skew_fast] [format %.1f $skew_slow] \
    $kind $launch_gate $capture_gate $launch_leaf $capture_leaf $start] \t]
  if {$kind eq "input port"} {
    lappend port_offsets [expr {[lindex [dict get $result fast] 1] - $mean_fast}]
  }
  set same [expr {$launch_gate eq $capture_gate ? "same gate" : "other gate"}]
  set leaf [expr {$launch_leaf eq $capture_leaf ? "same leaf" : "other leaf"}]
  dict incr summary "$kind | $corner | $same | $leaf"
  regsub -all {[0-9]+} "$launch_gate -> $capture_gate" N pair
  dict incr gates $pair
}
close $table

puts "hold buffers: $buffers"
puts "by path kind, binding corner, clock gates and leaves:"
foreach key [lsort [dict keys $summary]] {
  puts [format "  %-70s %6d" $key [dict get $summary $key]]
}
puts "by launching and capturing gate (indices folded):"
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $gates] {
  puts [format "  %-70s %6d" $key $count]
}
if {[llength $port_offsets]} {
  set sorted [lsort -real $port_offsets]
  puts [format "input ports: capturing register after the mean arrival at fast (%.1f ps) by %.1f to %.1f ps, median %.1f" \
    $mean_fast [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}
