source [file join [file dirname [info script]] setup.tcl]

open_stage 07_clone_broadcast

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SCAN_CHAIN_LIMIT)

# clock of each scan flop
# The clock pin is traced back through clock gates, buffers and inverters to a port.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength [$inst getITerms]] <= 4 && [$inst findITerm A] ne "NULL"} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

set domains {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', neither clk nor cfg_clk"
  }
  dict lappend domains $port $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# order within a chain
# A chain's flops are taken in bands 5.4 um tall from south to north, alternately west to
# east and east to west. A chain must not end on the first stage of a synchronizer, whose
# output may be metastable and would then reach scan_out.
proc chain_order {flops} {
  set band [expr {round(5.4 * $::dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc synchronizer_first_stage {inst} {
  regexp {(^|[./])u_(req|ack)_sync[./]stage1} [$inst getName]
}

proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_dead_driver $input
  }
}

# Sixteen chains share the clk flops, each a column of the core in order of x, and one chain
# takes the cfg_clk flops.
set core_flops {}
foreach inst [dict get $domains clk] {
  lappend core_flops [list [lindex [center $inst] 0] $inst]
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] {lindex $item 1}]
set chains {}
set count $::env(SCAN_CHAINS_CORE)
set length [expr {int(ceil([llength $core_flops] / double($count)))}]
for {set chain 0} {$chain < $count} {incr chain} {
  lappend chains [chain_order [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
lappend chains [chain_order [dict get $domains cfg_clk]]

# stitching
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_qn"]
    $iterm connect $net
  }
  return $net
}

set chain 0
foreach flops $chains {
  if {![llength $flops]} {
    error "scan chain $chain is empty"
  }
  if {[llength $flops] >= $limit} {
    error "scan chain $chain has [llength $flops] flops, the limit is under $limit"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # start at the end nearer to scan_in
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {abs([lindex [center [lindex $flops end]] 1] - $pin_y) < abs([lindex [center [lindex $flops 0]] 1] - $pin_y)} {
    set flops [lreverse $flops]
  }
  if {[synchronizer_first_stage [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$inst getName]/SI is already connected"
    }
    $si connect $net
    set net [output_net $inst]
  }

  # The netlist ties scan_out low, through a buffer, until the chains exist. The tie and the
  # buffer go once they drive nothing.
  set tie [$scan_out getNet]
  if {$tie ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $tie
  }
  $scan_out connect $net
  puts "scan chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr chain
}

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is in no chain"
  }
}

read_constraints
check_constrained

save_stage 08_scan_stitch
