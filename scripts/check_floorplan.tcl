source [file join [file dirname [info script]] check_items.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7

# A DEF is read against the kit's LEFs in a database of its own.
proc load {path} {
  global platform
  if {![file exists $path]} {
    error "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      odb::read_lef $db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    odb::read_lef $db $platform/lef/fakeram7_128x64.lef
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$path holds no design"
  }
  return $block
}

proc settings {path} {
  set values {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $file
  return $values
}

proc um {value} {
  expr {$value / 1000.0}
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc lane_of {name} {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
    return $lane
  }
  return ""
}

proc check_settings {config} {
  foreach {name expected} {DIE_WIDTH 192.240 DIE_HEIGHT 120.150 SCAN_CHAINS_CORE 16 SCAN_CHAINS_CONFIG 1} {
    set value [expr {[dict exists $config $name] ? [dict get $config $name] : "missing"}]
    result [expr {[string is double -strict $value] && $value == $expected}] settings/$name "is $value, target $expected"
  }
  set value [expr {[dict exists $config SCAN_CHAIN_LIMIT] ? [dict get $config SCAN_CHAIN_LIMIT] : "missing"}]
  result [expr {[string is integer -strict $value] && $value <= 700}] settings/SCAN_CHAIN_LIMIT "is $value, at most 700"
  foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set value [expr {[dict exists $config $name] ? [dict get $config $name] : "missing"}]
    result [regexp {^M[1-7]$} $value] settings/$name "is $value, signals stay on M1 to M7"
  }
}

proc check_utilization {block} {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  result [expr {$utilization <= 54.0 + 0.5}] floorplan/utilization [format "%.2f%% of the core, at most the starting 54%%" $utilization]
  set aspect [expr {[$die dx] / double([$die dy])}]
  result [expr {abs($aspect - 1.6) <= 0.005}] floorplan/aspect [format "die %.3f x %.3f um, %.4f:1, target 1.6:1" [um [$die dx]] [um [$die dy]] $aspect]
  result [expr {[$die dx] == 192240 && [$die dy] == 120150}] floorplan/outline \
    [format "die %.3f x %.3f um, the outline of RTL freeze is 192.240 x 120.150 um" [um [$die dx]] [um [$die dy]]]
}

proc check_pins {block} {
  set die [$block getDieArea]
  set sides {}
  set south {}
  for {set lane 0} {$lane < 6} {incr lane} {
    lappend south {*}[lrange [bus_bits vi_event 156] [expr {26 * $lane}] [expr {26 * $lane + 25}]]
    lappend south {*}[lrange [bus_bits vi_vcap 144] [expr {24 * $lane}] [expr {24 * $lane + 23}]]
    if {$lane == 2} {
      lappend south vi_event_valid vi_step vi_vcap_valid
    }
  }
  foreach name $south {
    dict set sides $name south
  }
  foreach name [concat [bus_bits ns_vterm 24] [bus_bits ns_vterm_arm 3] ns_vterm_valid [bus_bits ns_arm_voltage 24] \
      [bus_bits ns_arm_current 18] ns_arm_valid reg_req reg_write [bus_bits reg_addr 12] [bus_bits reg_wdata 32] \
      reg_ack [bus_bits reg_rdata 32] clk cfg_clk rst_n cfg_rst_n] {
    dict set sides $name north
  }
  foreach name [concat scan_en test_mode [bus_bits scan_in 17] [bus_bits scan_out 17]] {
    dict set sides $name west
  }

  set wrong 0
  set missing {}
  set positions {}
  dict for {name side} $sides {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend missing $name
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set found ""
    if {[$box yMin] == [$die yMin]} {
      set found south
    } elseif {[$box yMax] == [$die yMax]} {
      set found north
    } elseif {[$box xMin] == [$die xMin]} {
      set found west
    } elseif {[$box xMax] == [$die xMax]} {
      set found east
    }
    if {$found ne $side} {
      puts "FAIL pins/side $name expected $side, found [expr {$found eq {} ? {inside the die} : $found}]"
      incr ::failures
      incr wrong
    }
    dict set positions $name [center $box]
  }
  result [expr {![llength $missing]}] pins/placed "[llength $missing] ports without a pin[expr {[llength $missing] ? ", first [lrange $missing 0 4]" : ""}]"
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  result [expr {$ports == [dict size $sides]}] pins/count "$ports ports, [dict size $sides] expected"
  result [expr {!$wrong}] pins/sides "$wrong of [dict size $sides] pins off their edge"

  set previous ""
  set order_ok 1
  foreach name $south {
    if {![dict exists $positions $name]} {
      set order_ok 0
      continue
    }
    set x [lindex [dict get $positions $name] 0]
    if {$previous ne "" && $x <= $previous} {
      puts "FAIL pins/south_order $name stands west of the pin before it"
      set order_ok 0
    }
    set previous $x
  }
  result $order_ok pins/south_order "303 valve-interface pins west to east, lane-major"

  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set far 0
  foreach name {clk cfg_clk rst_n cfg_rst_n} {
    if {[dict exists $positions $name] && abs([lindex [dict get $positions $name] 0] - $middle) > 5000} {
      incr far
    }
  }
  result [expr {!$far}] pins/centre "clocks and resets within 5 um of the north edge's centre"
}

proc check_macros {block} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  result [expr {[llength $srams] == 6}] macros/count "[llength $srams] SRAMs, 6 expected"
  set regions {}
  foreach region [$block getRegions] {
    dict set regions [$region getName] $region
  }
  set heights {}
  foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    lappend heights [$box yMin]
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MY}}] macros/orientation/$name "$orient, R0 or MY keeps the M4 pins on tracks"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macros/fixed/$name [$inst getPlacementStatus]

    # pin edge toward the lane's own cells beside the macro
    set lane [lane_of $name]
    set pin_west [expr {$orient eq "R0"}]
    set west 0
    set east 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || [lane_of [$other getName]] ne $lane || ![$other isPlaced]} continue
      lassign [center [$other getBBox]] x y
      if {$y < [$box yMin] || $y > [$box yMax]} continue
      if {$x < [$box xMin]} {
        incr west
      } elseif {$x > [$box xMax]} {
        incr east
      }
    }
    set toward [expr {$pin_west ? $west > $east : $east > $west}]
    result $toward macros/pin_edge/$name "pins face [expr {$pin_west ? {west} : {east}}], lane cells beside it: $west west, $east east"

    set inside 0
    if {[dict exists $regions lane$lane]} {
      set column {}
      foreach boundary [[dict get $regions lane$lane] getBoundaries] {
        if {![llength $column]} {
          set column [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
        }
        lassign $column x0 y0 x1 y1
        set column [list [expr {min($x0, [$boundary xMin])}] [expr {min($y0, [$boundary yMin])}] \
          [expr {max($x1, [$boundary xMax])}] [expr {max($y1, [$boundary yMax])}]]
      }
      lassign $column x0 y0 x1 y1
      set inside [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
    }
    result $inside macros/column/$name "stands inside the column of lane $lane"

    # keep-outs: no row within the halo, and a soft blockage along the pin edge
    set rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + 1000 && [$row_box xMax] > [$box xMin] - 1000 &&
          [$row_box yMin] < [$box yMax] + 1000 && [$row_box yMax] > [$box yMin] - 1000} {
        incr rows
      }
    }
    result [expr {!$rows}] keepout/halo/$name "$rows rows within 1 um of the macro"
    set blocked 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} continue
      set area [$blockage getBBox]
      set edge [expr {$pin_west ? [$box xMin] - [$area xMax] : [$area xMin] - [$box xMax]}]
      if {$edge >= 0 && $edge <= 2000 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set blocked 1
      }
    }
    result $blocked keepout/pin_edge/$name "soft blockage along the pin edge"
  }
  result [expr {[llength [lsort -unique $heights]] == 1}] macros/row "SRAMs at [llength [lsort -unique $heights]] height(s), one expected"
  set soft 0
  foreach blockage [$block getBlockages] {
    incr soft [$blockage isSoft]
  }
  result [expr {$soft >= 2 * [llength $srams]}] keepout/channels "$soft soft blockages"
}

# chains
# Each chain is traced from scan_in through buffers and inverters to a flop's SI, on from its
# QN, and so on to scan_out.
proc chain_targets {net} {
  set targets {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend targets [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend targets [list flop $inst]
      } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $targets
}

proc check_chains {block limit} {
  set chained {}
  for {set chain 0} {$chain < 17} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      result 0 chains/$chain "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set end ""
    while {1} {
      set targets [chain_targets $net]
      set flop_targets [lsearch -all -inline -index 0 $targets flop]
      set port_targets [lsearch -all -inline -index 0 $targets port]
      if {[llength $flop_targets] > 1} {
        set end "branches to [llength $flop_targets] scan inputs"
        break
      }
      if {[llength $flop_targets] == 1} {
        set inst [lindex $flop_targets 0 1]
        if {[dict exists $chained [$inst getName]]} {
          set end "reaches [$inst getName] a second time"
          break
        }
        dict set chained [$inst getName] $chain
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set end "stops at [$inst getName]"
          break
        }
        continue
      }
      set end [expr {[lsearch -exact -index 1 $port_targets "scan_out\[$chain\]"] >= 0 ? "scan_out" : "stops without reaching scan_out\[$chain\]"}]
      break
    }
    set count [llength $flops]
    set problems {}
    if {$end ne "scan_out"} {
      lappend problems $end
    }
    if {!$count || $count >= $limit} {
      lappend problems "$count flops"
    }
    foreach inst $flops {
      if {[regexp {^(u_core_reset|u_cfg_reset|u_core_reset_to_cfg|u_cfg_reset_to_core)[./]} [$inst getName]]} {
        lappend problems "holds reset synchronizer flop [$inst getName]"
      }
    }
    if {$count && [regexp {(^|[./])u_(req|ack)_sync[./]stage1} [[lindex $flops end] getName]]} {
      lappend problems "ends on synchronizer first stage [[lindex $flops end] getName]"
    }
    result [expr {![llength $problems]}] chains/$chain "$count flops[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
  }
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
      incr loose
    }
  }
  result [expr {!$loose}] chains/all "[dict size $chained] scan flops in 17 chains, $loose outside every chain"
}

proc check_layers {block} {
  set high {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          dict set supplies [$bterm getName] $layer 1
        } elseif {![regexp {^M[1-7]$} $layer]} {
          lappend high "[$bterm getName] on $layer"
        }
      }
    }
  }
  result [expr {![llength $high]}] layers/pins "signal pins on M1 to M7[expr {[llength $high] ? ", not: [lrange $high 0 4]" : ""}]"
  foreach net {VDD VSS} {
    set layers [expr {[dict exists $supplies $net] ? [dict keys [dict get $supplies $net]] : {}}]
    result [expr {$layers eq "M9"}] layers/supply/$net "pins on [expr {[llength $layers] ? $layers : {no layer}}], M9 expected"
  }
}

set status [catch {
  set config [settings $::env(SETTINGS)]
  check_settings $config
  set floorplan [load $::env(FLOORPLAN_DB)]
  check_utilization $floorplan
  set placed [expr {$::env(PLACED_DB) eq $::env(FLOORPLAN_DB) ? $floorplan : [load $::env(PLACED_DB)]}]
  check_pins $placed
  check_macros $placed
  check_chains $placed [dict get $config SCAN_CHAIN_LIMIT]
  check_layers $placed
} message]
if {$status} {
  puts "FAIL check could not run: $message"
  incr failures
}
if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures items)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
