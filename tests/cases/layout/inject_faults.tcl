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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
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

# ns_arm_valid's register, found back through buffers and inverters, clocked through ten more buffers
set bterm [$block findBTerm ns_arm_valid]
set register [driver [$bterm getNet]]
while {[regexp {^(BUF|INV)} [[$register getMaster] getName]]} {
  set register [driver [[$register findITerm A] getNet]]
}
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 10} {incr stage} {
  set buffer [add_cell fault_clock_buffer_$stage BUFx2_ASAP7_75t_L $register]
  [$buffer findITerm A] connect $clock_net
  set clock_net [odb::dbNet_create $block fault_clock_$stage]
  [$buffer findITerm Y] connect $clock_net
}
$clock_pin connect $clock_net
puts $faults "skew [string map {\\ {}} [$register getName]]"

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
