set db [ord::get_db]
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set faults [open $::env(FAULTS_LIST) w]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "the database holds no master $name"
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc add_cell {name master_name beside} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  lassign [$beside getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# twenty extra loads on one bit of the next-arm bus
set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^u_arm[./]bus_i0\\?\[0\\?\]} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no flop of bus_i0 found"
}
set net [output_net $flop]
for {set load 0} {$load < 20} {incr load} {
  set gate [add_cell fault_load_$load NAND2xp5_ASAP7_75t_L $flop]
  [$gate findITerm A] connect $net
}
puts $faults "fanout [$flop getName]"

# combinational cells moved to SLVT until they are 40% of all standard cells
set cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set name [$master getName]
  if {![$master isSequential] && [regexp {^(?!BUF|INV|HB|CKINV|ICG|DECAP)(.*)_ASAP7_75t_L$} $name -> base]} {
    lappend candidates $inst $base
  }
}
set swapped 0
foreach {inst base} $candidates {
  if {$swapped >= 0.4 * $cells} break
  $inst swapMaster [master ${base}_ASAP7_75t_SL]
  incr swapped
}
puts $faults "slvt $swapped of $cells"
close $faults

write_db $::env(FAULTS_DB)
