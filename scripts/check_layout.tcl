source [file join [file dirname [info script]] .. flow setup.tcl]

source [file join [file dirname [info script]] check_items.tcl]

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

if {$failures} {
  puts "LAYOUT CHECK FAIL ($failures items)"
  exit 1
}
puts "LAYOUT CHECK PASS"
exit 0
