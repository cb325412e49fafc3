source [file join [file dirname [info script]] setup.tcl]

open_stage 10_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(REPAIR_DONT_USE)
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)

# scan chains in clock-leaf order
# Chains are stitched by location before the tree exists. In run flow3, 5,998 of the 9,542
# links joined flops on different leaf nets of the tree, and 3,218 of those took hold
# buffers on SI (6,557 buffers, most of the 7,863 that hold repair added); no link within
# one leaf took any. The chains are therefore cut again, now that the leaves exist: the
# clk flops are grouped by leaf net, the leaves taken column by column in order of their
# centre's x and cut into the same number of chains, and each chain visits its leaves
# from the latest clock arrival to the earliest, every leaf's flops in a row. A link then
# never captures later than it launches. Visited from south to north instead, as in release
# 1.0, 917 hold buffers remained on links between leaves. The cfg_clk chain keeps its flops.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain is traced from scan_out back to scan_in: through the port buffers, then from
# each flop's SI to the QN of the flop before it. The net that feeds the first SI is kept,
# and so is the load at which the path to scan_out leaves the last flop's functional
# fanout, since the chain is joined to both again. Electrical repair can put buffers on the
# last flop's QN net that also drive logic, and those must stay with that flop.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail_load ""
  set previous_load ""
  set cut ""
  set shared 0
  set flops {}
  set buffers {}
  while {1} {
    if {![llength $flops] && !$shared && $previous_load ne ""} {
      set cut $previous_load
      set shared [expr {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]]}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] < 0} {
        error "scan chain $index: net [$net getName] has no driver"
      }
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      if {![llength $flops]} {
        if {$cut eq ""} {
          error "scan chain $index: scan_out is driven by a flop without a port buffer"
        }
        set tail_load $cut
      }
      set flops [linsert $flops 0 $inst]
      set previous_load [$inst findITerm SI]
      set net [$previous_load getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      error "scan chain $index: [$inst getName] on the path is not a buffer"
    }
    if {[llength $flops]} {
      lappend buffers $inst
    }
    set previous_load [lindex $inputs 0]
    set net [$previous_load getNet]
    if {[llength [$net getBTerms]] && ![llength $flops]} {
      error "scan chain $index: no flop between the ports"
    }
  }
  list $flops [[lindex $flops 0] findITerm SI] $tail_load $buffers
}

set chain_count [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_CONFIG)}]
set traced {}
set link_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] flops head_si tail_load buffers
  lappend traced [list $flops [$head_si getNet] $tail_load]
  lappend link_buffers {*}$buffers
}

# leaves of the core chains, with their clock arrival at the fast corner
estimate_parasitics -placement
set leaves [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS_CORE)} {incr chain} {
  foreach inst [lindex $traced $chain 0] {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
}
set keyed {}
dict for {leaf flops} $leaves {
  set sx 0
  foreach inst $flops {
    incr sx [lindex [inst_center $inst] 0]
  }
  set arrival [get_property [get_pins [get_full_name [get_cells [[lindex $flops 0] getName]]]/CLK] arrival_min_rise]
  lappend keyed [list [expr {$sx / [llength $flops]}] $arrival $flops]
}
set by_x [lsort -integer -index 0 $keyed]
set total 0
foreach item $by_x {
  incr total [llength [lindex $item 2]]
}
set length [expr {int(ceil($total / double($::env(SCAN_CHAINS_CORE))))}]

# Each chain takes whole leaves in order of x until it is full; a leaf that would overfill
# it is split, its flops ordered by y, so that chains stay within one flop of each other.
set members {}
set current {}
set filled 0
foreach item $by_x {
  lassign $item x arrival flops
  set flops [lmap pair [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [inst_center $inst] 1]}]] {lindex $pair 0}]
  while {$filled + [llength $flops] > $length} {
    set room [expr {$length - $filled}]
    if {$room > 0} {
      lappend current [list $arrival [lrange $flops 0 $room-1]]
    }
    lappend members $current
    set current {}
    set filled 0
    set flops [lrange $flops $room end]
  }
  if {[llength $flops]} {
    lappend current [list $arrival $flops]
    incr filled [llength $flops]
  }
}
if {[llength $current]} {
  lappend members $current
}
if {[llength $members] != $::env(SCAN_CHAINS_CORE)} {
  error "leaf order gave [llength $members] core chains"
}

# Within a leaf, each next flop is the nearest one not yet taken.
proc leaf_path {flops from} {
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $flops {
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend path $inst
    set from [inst_center $inst]
    set flops [lreplace $flops $best $best]
  }
  return $path
}

proc synchronizer_first_stage {inst} {
  regexp {(^|[./])u_(req|ack)_sync[./]stage1} [$inst getName]
}

set orders {}
foreach groups $members {
  set groups [lsort -real -decreasing -index 0 $groups]
  set from [inst_center [lindex $groups 0 1 0]]
  set order {}
  foreach group $groups {
    set path [leaf_path [lindex $group 1] $from]
    lappend order {*}$path
    set from [inst_center [lindex $path end]]
  }
  lappend orders $order
}
lappend orders [lindex $traced end 0]

# stitching again
set links_same 0
set links_other 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $traced $chain] old head_net tail_load
  set flops [lindex $orders $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$chain == $chain_count - 1 && abs([lindex [inst_center [lindex $flops end]] 1] - $pin_y) < abs([lindex [inst_center [lindex $flops 0]] 1] - $pin_y)} {
    set flops [lreverse $flops]
  }
  if {[synchronizer_first_stage [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  if {[llength $flops] >= $::env(SCAN_CHAIN_LIMIT)} {
    error "scan chain $chain has [llength $flops] flops, the limit is under $::env(SCAN_CHAIN_LIMIT)"
  }
  foreach inst $old {
    [$inst findITerm SI] disconnect
  }
  $tail_load disconnect
  lappend chain_flops($chain) {*}$flops
}
set leaf_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $traced $chain] old head_net tail_load
  set net $head_net
  set previous ""
  foreach inst $chain_flops($chain) {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName].scan_qn"]
      $qn connect $net
    }
    if {$previous ne ""} {
      if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr links_same
      } else {
        incr links_other
      }
    }
    set previous $inst
  }
  $tail_load connect $net
  puts "scan chain $chain: [llength $chain_flops($chain)] flops from [[lindex $chain_flops($chain) 0] getName] to [[lindex $chain_flops($chain) end] getName]"
}
puts "scan links within one leaf: $links_same, between leaves: $links_other"

# Buffers that repair put inside a link, and QN nets that only a link used, are left
# without a load.
foreach inst $link_buffers {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    puts "removed link buffer [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] && [is_scan_flop [[lindex $iterms 0] getInst]]} {
    [lindex $iterms 0] disconnect
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is in no chain"
  }
}
check_constrained

estimate_parasitics -placement

# electrical repair, then setup and hold at both corners
# Scan enable and test mode stay free, so that shift paths get hold repair too.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# SLVT recovery
# Repair swaps cells to SLVT wherever it helps. Cells whose worst slack is largest go back
# to LVT, one at a time with the timer updated, until the share is within its bound.
proc flavour_twin {master suffix} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "_ASAP7_75t_$suffix" name
  [ord::get_db] findMaster $name
}

proc slvt_cells {} {
  set slvt {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  list $slvt $total
}

proc inst_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

lassign [slvt_cells] slvt total
set allowed [expr {int($total * $::env(SLVT_SHARE_MAX) / 100.0)}]
puts "SLVT after repair: [llength $slvt] of $total cells, allowed $allowed"
if {[llength $slvt] > $allowed} {
  set ranked {}
  foreach inst $slvt {
    lappend ranked [list [inst_slack $inst] $inst]
  }
  set excess [expr {[llength $slvt] - $allowed}]
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    if {$excess <= 0} break
    lassign $item slack inst
    set lvt [flavour_twin [$inst getMaster] L]
    if {$lvt eq "NULL"} continue
    $inst swapMaster $lvt
    incr excess -1
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -skip_vt_swap -skip_crit_vt_swap
  repair_hold -hold_margin $::env(HOLD_MARGIN) -skip_vt_swap -skip_crit_vt_swap
  lassign [slvt_cells] slvt total
  puts "SLVT after recovery: [llength $slvt] of $total cells"
}
if {[llength $slvt] > $total * $::env(SLVT_SHARE_MAX) / 100.0} {
  error "SLVT share [expr {100.0 * [llength $slvt] / $total}]% is above $::env(SLVT_SHARE_MAX)%"
}

detailed_placement
check_placement -verbose
global_connect
check_supplies
save_stage 11_repair_timing

# timing after repair, placement parasitics
file mkdir $build/reports
estimate_parasitics -placement
timing_report $build/reports/11_repair_timing.rpt
