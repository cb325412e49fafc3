source [file join [file dirname [info script]] setup.tcl]

# A round after the first opens the block that the round before left for it.
set retry $build/13_eco_retry.odb
if {[file exists $retry]} {
  read_libraries
  read_db $retry
  file delete $retry
} else {
  open_stage 13_eco_repair
}
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] eco_rules.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/fastroute.tcl
file mkdir $build/reports
set block [ord::get_db_block]

# nets held during the route
# Given guides, the router routes a net again over its own wires (over a million
# violations in its first pass on this block), so only the nets that repair changed, which
# have no wires, are routed. Every other routed net is held: its shapes are copied into
# special wires, which the router takes as fixed, and its own wire and guides are set aside
# and put back after.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  foreach object [list $shapes $path $path_shape] {
    $object -delete
  }

  # router patches
  # The path iterator skips the rectangles that the router adds to a wire, mostly minimum
  # area patches at line ends, and the router would then see those ends short by the patch.
  # Each patch is read from the wire's encoding: the decoder gives its layer and the point
  # that it is drawn from, and the raw data (opcode 14 and three operands) its offsets.
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set patches 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_RECT} continue
    lassign [$decoder getPoint] x y
    lassign [lindex $offsets $patches] x1 y1 x2 y2
    odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
    incr patches
  }
  $decoder -delete
  if {$patches != [llength $offsets]} {
    error "net [$net getName]: $patches of [llength $offsets] patches decoded"
  }
  incr ::held_patches $patches

  set guides [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }]
  $net clearGuides
  $wire detach
  $net setSpecial
  list $wire $guides
}

# A released net gets its guides back, and its own wire unless it is to be routed again.
proc release_net {net held keep_wire} {
  lassign $held wire guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper at_term
    set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $at_term
  }
  $wire attach $net
  if {!$keep_wire} {
    odb::dbWire_destroy $wire
  }
}

set held {}
set held_patches 0
set routed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    dict set held $net [hold_net $net]
  } elseif {[llength [$net getGuides]]} {
    lappend routed_nets $net
  }
}
set routed [llength $routed_nets]
puts "ECO route: $routed nets to route, [dict size $held] held with $held_patches patches"

# detailed route
# The router reads the block once in a session, and takes pin access from the database,
# since writing access points back stops on pins of held nets (DRT-0300). On a routed
# block it can stop with DRT-1231 on a pin without an access point, on a net that the ECO
# did not touch. The nets that it names, or that stand in a new violation, then lose their
# wires, and the next round, in a session of its own, routes them again.
proc access_nets {log} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {![string match {*DRT-1231*} $line]} continue
    foreach word [regexp -all -inline {[^\s()'",]+} $line] {
      foreach name [list $word [string map {\\ {}} $word]] {
        set found [$block findNet $name]
        if {$found eq "NULL"} {
          set iterm [$block findITerm $name]
          set inst [$block findInst $name]
          if {$iterm ne "NULL"} {
            set found [$iterm getNet]
          } elseif {$inst ne "NULL"} {
            set found [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
          }
        }
        foreach net $found {
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  close $file
  dict values $nets
}

# keepouts
# A violation that the rule check finds at a routed net and the router did not report (below)
# keeps a routing obstruction on its marker in every later round: for corner spacing, the gap
# between the routed net's corner and the held net's line end, grown by ECO_KEEPOUT nm. The
# router holds spacing to obstructions, so the routed net, freed alone, cannot put a corner
# there again. A keepout that the router's own violations of a round touch is dropped, since
# it stands where a net must go. The obstructions are removed before the block is saved or
# checked.
set keepout_file $build/reports/13_eco_keepouts.txt
set keepout_lines {}
set keepouts {}
if {$::env(ECO_ROUND) > 1 && [file exists $keepout_file]} {
  set file [open $keepout_file]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line layer_name x1 y1 x2 y2
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "keepout on unknown layer: $line"
    }
    lappend keepout_lines $line
    lappend keepouts [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  close $file
}
file delete $keepout_file
puts "ECO route: [llength $keepouts] keepouts"

set route_log $build/reports/13_eco_route.log
set failed [catch {tee -file $route_log [list detailed_route -output_drc $build/reports/13_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -no_pin_access]} message]
set last_round [expr {$::env(ECO_ROUND) >= $::env(ECO_ROUTE_ROUNDS)}]
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
if {$failed} {
  set freed [access_nets $route_log]
  if {![llength $freed]} {
    error "detailed route failed: $message"
  }
  if {$last_round} {
    error "detailed route still stops on pin access after $::env(ECO_ROUND) rounds"
  }
} else {
  set routed_violations [route_violations $build/reports/13_route_drc.rpt]
  set eco_violations [route_violations $build/reports/13_eco_drc.rpt]
  set known {}
  foreach violation $routed_violations {
    dict set known $violation 1
  }
  # A violation against a keepout alone is not in the block that is saved, where the
  # obstruction is gone; the rule check after the round judges that place.
  set new_violations [lmap violation $eco_violations {
    expr {[dict exists $known $violation] || [lsearch -glob [lrange $violation 2 end] obstruction*] >= 0 ? [continue] : $violation}
  }]
  puts "router violations: [llength $routed_violations] after detailed route, [llength $eco_violations] after ECO,\
    [llength $new_violations] new"

  set freed {}
  if {!$last_round} {
    foreach violation $new_violations {
      foreach source [lrange $violation 2 end] {
        if {![regexp {^net:(.*)$} $source -> name]} continue
        foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
          set net [$block findNet $candidate]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend freed $net
            break
          }
        }
      }
    }
    set freed [lsort -unique $freed]
  }
}

# held nets back
set moved_wires 0
dict for {net entry} $held {
  release_net $net $entry 1
  if {[$net getWire] ne [lindex $entry 0]} {
    incr moved_wires
  }
}

# The router misses corner spacing between a new wire and a held net's line end on the next
# track (eco_rules.tcl). The block is checked again in a session of its own, in windows
# around the wires of the nets routed in this round. Of each violation that names one of
# those, only the nets that this round routed are freed, and its marker becomes a keepout
# of the later rounds (above). Freeing the held net as well, as release 1.0 did, routes a
# long net again that meets new held line ends all along its way: on release run rel11b's
# block the rounds then found 25, 21, 14 and 12 violations. Freeing the routed net alone
# without a keepout gave it the same wire again (25, then 24).
#
# A pair of nets that stands in a violation of an earlier round again is freed whole, the held
# net too, without a keepout: in release run rel11e a routed net whose line end sits beside a
# held net's on the next track met the keepout there in one round and the held net again once
# the keepout was dropped, through the last round (pairs in reports/13_eco_pairs.txt).
set pair_file $build/reports/13_eco_pairs.txt
set earlier_pairs {}
if {$::env(ECO_ROUND) > 1 && [file exists $pair_file]} {
  set file [open $pair_file]
  foreach line [split [string trim [read $file]] \n] {
    dict set earlier_pairs $line 1
  }
  close $file
} else {
  file delete $pair_file
}
set check_violations {}
set new_keepouts {}
set repeated_pairs 0
if {!$failed} {
  set routed_here {}
  foreach net $routed_nets {
    dict set routed_here $net 1
  }
  set file [open $pair_file a]
  foreach violation [rule_check $routed_nets] {
    set nets [violation_nets $violation]
    if {[llength [lmap net $nets {expr {[dict exists $routed_here $net] ? $net : [continue]}}]]} {
      lappend check_violations $violation
      set pair [lsort -unique [lmap net $nets {$net getName}]]
      if {!$last_round} {
        if {[llength $pair] > 1 && [dict exists $earlier_pairs $pair]} {
          lappend freed {*}$nets
          incr repeated_pairs
        } else {
          lappend freed {*}[lmap net $nets {expr {[dict exists $routed_here $net] ? $net : [continue]}}]
          lappend new_keepouts $violation
        }
      }
      if {[llength $pair] > 1} {
        puts $file $pair
      }
    }
  }
  close $file
  set freed [lsort -unique $freed]
  puts "rule check: [llength $check_violations] violations name a net routed in this round,\
    $repeated_pairs of them pairs of an earlier round"
}

proc violation_box {violation} {
  string range [lindex $violation end] 4 end
}

proc boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# keepouts of the next round
if {!$failed && !$last_round} {
  set kept {}
  foreach line $keepout_lines {
    lassign $line layer_name x1 y1 x2 y2
    set touched 0
    foreach violation $eco_violations {
      if {[lindex $violation 1] eq $layer_name && [lsearch -glob [lrange $violation 2 end] obstruction*] >= 0
          && [boxes_touch [violation_box $violation] [list $x1 $y1 $x2 $y2]]} {
        set touched 1
      }
    }
    if {!$touched} {
      lappend kept $line
    }
  }
  set grow [expr {$::env(ECO_KEEPOUT) * [$block getDbUnitsPerMicron] / 1000}]
  foreach violation $new_keepouts {
    lassign [violation_box $violation] x1 y1 x2 y2
    set reported 0
    foreach other $eco_violations {
      if {[lrange $other 0 1] eq [lrange $violation 0 1] && [boxes_touch [violation_box $other] [list $x1 $y1 $x2 $y2]]} {
        set reported 1
      }
    }
    if {!$reported} {
      lappend kept [list [lindex $violation 1] [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
  }
  puts "keepouts: [llength $keepout_lines] in this round, [llength $kept] for the next"
  set file [open $keepout_file w]
  puts $file [join $kept \n]
  close $file
} elseif {$failed} {
  set file [open $keepout_file w]
  puts $file [join $keepout_lines \n]
  close $file
}

# freed nets lose their wires
if {[llength $freed]} {
  foreach net $freed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $retry
  set cause [expr {$failed ? "stopped on pin access" : "left [llength $new_violations] new violations, and the rule check\
    [llength $check_violations]"}]
  set line "detailed route round $::env(ECO_ROUND): $routed nets routed, $cause, [llength $freed] nets freed"
  set file [open $build/reports/13_eco_rounds.txt a]
  puts $file $line
  close $file
  error "$line: [lrange [lmap net $freed {$net getName}] 0 9]"
}

set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}

# The block is saved before it is extracted, and extracted from the saved file.
check_antennas -verbose
global_connect
check_supplies
save_stage 13_eco

# timing on the new wires
read_parasitics $build/13_eco.odb $build/13_eco.spef
set after [slack_figures]

# report
# The repair stage's report gives the cells and the slack before and after repair.
set file [open $build/reports/13_eco_repair.rpt]
set repair_lines [split [string trimright [read $file]] \n]
close $file
set failures {}
if {[llength $new_violations]} {
  lappend failures "the ECO route left [llength $new_violations] violations that the routed block did not have\
    (first: [lindex $new_violations 0])"
}
if {$open_nets} {
  lappend failures "$open_nets nets with more than one pin have no wires"
}
if {$moved_wires} {
  lappend failures "$moved_wires held nets did not get their own wires back"
}
if {[llength $check_violations]} {
  lappend failures "the rule check found [llength $check_violations] violations at nets routed in the last round\
    (first: [lindex $check_violations 0])"
}

set rounds {}
if {[file exists $build/reports/13_eco_rounds.txt]} {
  set file [open $build/reports/13_eco_rounds.txt]
  set rounds [split [string trimright [read $file]] \n]
  close $file
}

set report [open $build/reports/13_eco.rpt w]
foreach line $repair_lines {
  if {[regexp {^(.{34}) +(\S+) +(\S+)$} $line -> name before repaired]} {
    set name [string trimright $name]
    set value [expr {[dict exists $after $name] ? [dict get $after $name] : "after"}]
    set line [format "%-34s %10s %10s %10s" $name $before $repaired $value]
  }
  puts $report $line
  puts $line
}
foreach line [list \
    "" \
    {*}$rounds \
    "detailed route round $::env(ECO_ROUND): $routed nets routed, [dict size $held] held,\
      [llength $eco_violations] violations, [llength $new_violations] new ([llength $routed_violations] after detailed route),\
      [llength $check_violations] in the rule check" \
    "" \
    "Before is the routed block, extracted. Repaired is after repair and legalization, with the" \
    "changed nets estimated from placement. After is the ECO's route, extracted."] {
  puts $report $line
  puts $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  error [join $failures "; "]
}

timing_report $build/reports/13_eco_timing.rpt
