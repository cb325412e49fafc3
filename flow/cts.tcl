source [file join [file dirname [info script]] setup.tcl]

open_stage 09_detail_place
read_constraints
set_dont_use $::env(PLACE_DONT_USE)
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
source $platform/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# SRAM clock gates off the tree
# Each SRAM is clocked through a clock gate of its own (the bank gate of its lane), which the
# tree builder would hang on the macro tree, balanced apart from the registers. The gate's
# clock pin is taken off its net here and joins the register tree once it is built. Global
# placement puts the gate up to 25 um from the SRAM's clock pin, where no leaf of the
# register tree may be near (127 um to the nearest driver in the first trial), so the gate
# moves beside the pin first, as the buffer below does, and is legalized with the tree.
proc sram_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      if {[llength [$net getITerms]] != 2} {
        error "the clock gate [$gate getName] of SRAM [$inst getName] drives other pins"
      }
      return $gate
    }
  }
  error "SRAM [$inst getName] has no clock gate of its own"
}

proc beside_clock_pin {inst} {
  set box [$inst getBBox]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -2.0 : 2.0}]
  list [expr {$pin_x + round($side * 1000)}] $pin_y
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [sram_gate $inst]
  $gate setLocation {*}[beside_clock_pin $inst]
  set pin [$gate findITerm CLK]
  dict set sram_clocks [$inst getName] [list [$pin getInst] [[$pin getNet] getName]]
  $pin disconnect
}

# clock tree
# The builder pads every leaf net to the load of the fullest one with dummy cells (709 in
# release 1.0, up to BUFx12f, all switching at the clock rate). The leaves are driven by
# BUFx12f and BUFx16f, whose delay hardly moves with the few sinks that the padding stands
# for, so the tree is built without them.
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets \
  -dont_use_dummy_load

# SRAM clock gates onto the register tree
# Each gate's clock pin joins the leaf net, below its old net, whose driver stands nearest the
# pin, among the leaves that clock other clock gates: the SRAM then sees the same levels of
# the tree as the lane's gated flops, less the levels below their gates. The walk passes
# every buffer of the tree: besides the builder's clkbuf cells, its delaybuf cells of latency
# balancing stand at the top levels, and a walk through clkbuf cells alone reached 2 of the
# tree's leaves in the first trial of the gated SRAM clocks. Leaves of the register tree,
# which the second trial took for two SRAMs, came 40 to 48 ps after the flops beside them.
proc leaf_nets {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$out getNet]]
          set below 1
        }
      }
    }
  }
  if {!$below} {
    return [list $net]
  }
  return $leaves
}

proc drives_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

dict for {name entry} $sram_clocks {
  lassign $entry gate net_name
  set pin [$gate findITerm CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![drives_gate $leaf]} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name found for SRAM $name"
  }
  $pin connect $best
  puts [format "SRAM %s clock gate %s on %s, driver %.1f um away" $name [$gate getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# legal placement of the tree's buffers
detailed_placement
check_placement -verbose

# port budgets follow the tree
# The constraints are read again with the tree built, so that port delays count from the
# mean arrival at the registers at each corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock lead
# The SRAMs' gates hang on leaves of the ungated tree, which mostly reach them before the
# gated leaves reach the lane flops around them. The SRAM holds its inputs 55 ps after its clock
# (derate included), which took 1,743 hold buffers in release 1.0, where each SRAM was clocked
# within 15 ps of those flops. Its read data leaves 218 ps after the clock and had 150 ps of
# hold and 560 ps of setup to spare. One buffer beside each SRAM's clock pin keeps the edge
# sharp, since the nearest leaf's driver can stand 50 um away (up to 110 ps at TT on placement
# parasitics without it, against the clock limit of 60 ps), and the clock gate ahead of it
# is an ICGx1. More buffers follow only while
# the SRAM still leads the flops by SRAM_CLOCK_LEAD at the fast corner. Moving a pin up the
# tree for more lead put three SRAMs on one 65 um net of the top level, and was dropped.
proc neighbour_arrival {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop eq $inst || ![[$flop getMaster] isSequential]} continue
      set clock_pin [get_pins -quiet "[$flop getName]/CLK"]
      if {$clock_pin eq ""} continue
      set sum [expr {$sum + [get_property $clock_pin arrival_min_rise]}]
      incr count
    }
  }
  if {!$count} {
    error "no flop found beside SRAM [$inst getName]"
  }
  expr {$sum / $count}
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set target [neighbour_arrival $inst]
  incr index
  set location [beside_clock_pin $inst]
  set pin [$inst findITerm clk]
  set arrival [get_property [get_pins $name/clk] arrival_min_rise]
  set buffers 0
  while {1} {
    if {$buffers == $::env(SRAM_CLOCK_DELAY_MAX)} {
      error "SRAM $name clock pin still [expr {$target - $arrival}] ps early after $buffers buffers"
    }
    set source [$pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_delay_${index}_$buffers"]
    set delayed [odb::dbNet_create $block "sram_clock_delayed_${index}_$buffers"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $delayed
    $pin disconnect
    $pin connect $delayed
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set delayed_arrival [get_property [get_pins $name/clk] arrival_min_rise]
    if {$buffers > 0 && $target - $delayed_arrival < $::env(SRAM_CLOCK_LEAD)} {
      $pin disconnect
      $pin connect $source
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    set arrival $delayed_arrival
    incr buffers
  }
  puts [format "SRAM %s clock at %.1f ps, flops beside it at %.1f ps, %d buffers" $name $arrival $target $buffers]
}

# slow clock pins
# The builder hangs a few registers straight on nets of its upper levels, which span up to
# 98 um (108 ps at TT on placement parasitics at lane 0's order_event in the first run of
# release 1.1, against the clock limit of 60 ps). Each clock pin that sees more than
# CLOCK_PIN_SLEW at the slow corner gets a buffer of its own beside it.
set pin_buffer [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)]
set slow_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $::env(CLOCK_PIN_SLEW)} {
    lappend slow_pins $pin $slew
  }
}
set index 0
foreach {pin slew} $slow_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set source [$iterm getNet]
  if {$source eq "NULL" || [$source getSigType] ne "CLOCK"} continue
  set buffer [odb::dbInst_create $block $pin_buffer "clock_pin_buffer_$index"]
  set buffered [odb::dbNet_create $block "clock_pin_buffered_$index"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $buffered
  $iterm disconnect
  $iterm connect $buffered
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock pin %s: %.1f ps at the slow corner, buffered" [get_full_name $pin] $slew]
  incr index
}
estimate_parasitics -placement
puts "clock pins buffered for slew: $index"
detailed_placement
check_placement -verbose

global_connect
check_supplies
save_stage 10_cts

# tree report
file mkdir $build/reports
set report $build/reports/10_cts.rpt
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_clock_skew -setup -corner slow > $report
report_clock_skew -hold -corner fast >> $report
report_checks -corner slow -path_delay max -format end -group_path_count 10 >> $report
report_checks -corner fast -path_delay min -format end -group_path_count 10 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
