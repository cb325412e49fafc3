source [file join [file dirname [info script]] setup.tcl]

open_stage 09_detail_place
read_constraints
set_dont_use $::env(PLACE_DONT_USE)
source $platform/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, balanced apart from the registers. Each
# SRAM's clock pin is taken off its net here and joins the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets

# SRAM clock pins onto the register tree
# Each pin joins the leaf net, below its old net, whose driver stands nearest the pin.
proc leaf_nets {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]]} {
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

dict for {name net_name} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} continue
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
  puts [format "SRAM %s clock pin on %s, driver %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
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
