source [file join [file dirname [info script]] .. flow setup.tcl]

set failures 0

proc result {ok item detail} {
  if {$ok} {
    puts "PASS $item $detail"
  } else {
    puts "FAIL $item $detail"
    incr ::failures
  }
}

# A section that stops on an error fails as a whole, and the sections after it still run.
proc section {item script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL $item could not run: $message"
    incr ::failures
  }
}

proc limit {name default} {
  set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
  if {![string is double -strict $value] || $value < 0} {
    error "$name is '$value', not a number"
  }
  return $value
}

proc um2 {area} {
  expr {$area / 1e6}
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]] ||
    [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc buffer_masters {} {
  set masters {}
  foreach cell [get_lib_cells */*] {
    if {[$cell is_buffer] || [$cell is_inverter]} {
      dict set masters [get_name $cell] 1
    }
  }
  if {![dict size $masters]} {
    error "the libraries hold no buffer or inverter"
  }
  return $masters
}

# broadcast fanout
# Endpoints are input pins of cells other than buffers and inverters, and output ports,
# reached from the flop's outputs through any depth of buffers and inverters.
proc endpoints {inst buffers} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set count 0
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr count
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![dict exists $buffers [[$load getMaster] getName]]} {
        incr count
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $count
}

# The lanes' copies of the arm values, the arm stage's next-arm bus, and every clone of
# either whose name keeps the register's name.
proc broadcast_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[\d+\\?\]\.u_lane[./]arm_(i0|s|kc|q_full|charging)(\\?\[|\$|_clone|$)} $name] ||
        [regexp {^u_arm[./]bus_(i0|s|kc|q_full|charging)(\\?\[|\$|_clone|$)} $name]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc check_fanout {block limit} {
  set flops [broadcast_flops $block]
  if {![llength $flops]} {
    result 0 fanout/broadcast "no broadcast flop found"
    return
  }
  set buffers [buffer_masters]
  set worst ""
  set worst_count -1
  set over 0
  foreach inst $flops {
    set count [endpoints $inst $buffers]
    if {$count > $worst_count} {
      set worst [$inst getName]
      set worst_count $count
    }
    if {$count > $limit} {
      puts "FAIL fanout/[$inst getName] $count endpoints, limit $limit"
      incr ::failures
      incr over
    }
  }
  result [expr {!$over}] fanout/broadcast "worst $worst $worst_count endpoints, $over of [llength $flops] broadcast flops over $limit"
}

# SLVT share
proc check_vt {block limit} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    result 0 vt/slvt "no standard cells found"
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= $limit}] vt/slvt [format "%.2f%% (%d SLVT of %d standard cells, taps, fillers and decaps left out), limit %s%%" \
    $share $slvt $cells $limit]
}

# core utilization
# Fillers and decaps fill what placement left free, so they count as free space. Taps count as cells.
proc check_utilization {block limit} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![physical_only $master]} {
      set cells [expr {$cells + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  if {$core_area <= 0 || $cells <= 0} {
    error "core area [um2 $core_area] um2, cell area [um2 $cells] um2"
  }
  set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
  result [expr {$utilization <= $limit}] utilization/core [format "%.2f%% (cells %.1f um2, taps %.1f um2, SRAMs %.1f um2, core %.1f um2), 54%% at floorplan, bound %s%%" \
    $utilization [um2 $cells] [um2 $taps] [um2 $macros] [um2 $core_area] $limit]
}

# skew at port registers
# A clock whose port drives anything but a buffer or inverter has no tree, and its arrivals
# would say nothing about the layout.
proc check_clock_tree {block buffers} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock [get_name $clock] has no port net"
      }
      set direct 0
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $buffers [[[$iterm getInst] getMaster] getName]]} {
          incr direct
        }
      }
      if {$direct} {
        error "clock port [$bterm getName] drives $direct pins without a buffer between, so no clock tree is built"
      }
    }
  }
}

# Registers whose clock pins are sinks of the tree, as counted for the mean arrival, keyed by
# instance name: {instance {clock pin {corner seconds}}}.
proc clock_sinks {} {
  set sinks {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set sinks [get_full_name [$pin instance]] [list $clock $pin $corners]
    }
  }
  return $sinks
}

proc port_registers {sinks} {
  set found {}
  set pins [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $sinks $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

proc check_skew {block percent floor} {
  if {![llength [all_clocks]]} {
    error "the constraints define no clock"
  }
  check_clock_tree $block [buffer_masters]
  set sinks [clock_sinks]
  set registers [port_registers $sinks]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    # A register passes within either bound, the share of the period or the fixed margin.
    set bound [expr {max($percent / 100.0 * $period, $floor)}]
    set own {}
    foreach name $registers {
      if {[lindex [dict get $sinks $name] 0] eq $clock_name} {
        lappend own $name
      }
    }
    foreach corner {slow fast} {
      set item skew/$clock_name/$corner
      set mean [mean_clock_arrival $clock_name $corner]
      if {$mean == 0.0} {
        result 0 $item "no propagated arrival at the registers"
        continue
      }
      if {![llength $own]} {
        result 0 $item "no register on a port path"
        continue
      }
      set worst ""
      set worst_skew 0.0
      set over 0
      foreach name $own {
        set arrival [sta::time_sta_ui [dict get [lindex [dict get $sinks $name] 2] $corner]]
        set skew [expr {$arrival - $mean}]
        if {abs($skew) > $bound} {
          incr over
        }
        if {$worst eq "" || abs($skew) > abs($worst_skew)} {
          set worst $name
          set worst_skew $skew
        }
      }
      result [expr {abs($worst_skew) <= $bound}] $item [format "worst %+.1f ps at %s, %d of %d port registers over, mean %.1f ps, limit %.1f ps" \
        $worst_skew $worst $over [llength $own] $mean $bound]
    }
  }
}

set status [catch {
  if {![file exists $::env(LAYOUT_DB)]} {
    error "$::env(LAYOUT_DB) does not exist"
  }
  read_libraries
  read_db $::env(LAYOUT_DB)
} message]
if {$status} {
  puts "FAIL layout/read could not run: $message"
  puts "LAYOUT CHECK FAIL (1 items)"
  exit 1
}
set block [ord::get_db_block]

section fanout/broadcast {
  check_fanout $block [limit FANOUT_MAX 16]
}

section vt/slvt {
  check_vt $block [limit SLVT_MAX_PCT 32]
}

section utilization/core {
  check_utilization $block [limit UTIL_MAX 70]
}

# Clocks are propagated and scan_en and test_mode held low, as sign-off times mode func.
section skew {
  set skew_percent [limit SKEW_PCT 5]
  set skew_floor [limit SKEW_PS 30]
  set ::clock_tree_built 1
  read_constraints
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
  } else {
    estimate_parasitics -placement
  }
  check_skew $block $skew_percent $skew_floor
}

if {$failures} {
  puts "LAYOUT CHECK FAIL ($failures items)"
  exit 1
}
puts "LAYOUT CHECK PASS"
exit 0
