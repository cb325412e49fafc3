set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $::env(NETLIST)
suppress_message ORD 2011
link_design mmcs

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  return $drivers
}

# chains traced from scan_out back to scan_in
# Every scan flop inverts, because it has only QN. Buffers pass and inverters add one more
# inversion, so the parity is taken over the whole path.
set failures {}
set on_chain [dict create]
set table [open $::env(CHAINS) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_out eq "NULL" || $scan_in eq "NULL"} {
    lappend failures "chain $chain: scan_in or scan_out port missing"
    continue
  }
  set net [$scan_out getNet]
  set flops {}
  set inversions 0
  set fault ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "path is open"
      break
    }
    # A second driver shows where an old net kept a port's name, as write_verilog then
    # joins both nets under that name.
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      set names [lmap driver $drivers {expr {[string match *dbITerm* $driver] ? "[[$driver getInst] getName]/[[$driver getMTerm] getName]" : [$driver getName]}}]
      set fault "net [$net getName] has [llength $drivers] drivers ([join $names {, }])"
      break
    }
    set driver [lindex $drivers 0]
    if {[$driver getName] eq [$scan_in getName]} break
    if {[string match *dbBTerm* $driver]} {
      set fault "path starts at port [$driver getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "QN"} {
      if {[dict exists $on_chain [$inst getName]]} {
        set fault "flop [$inst getName] is reached twice"
        break
      }
      dict set on_chain [$inst getName] $chain
      lappend flops [$inst getName]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      set fault "path passes through $master [$inst getName]/$pin"
    }
  }
  if {$fault eq "" && ![llength $flops]} {
    set fault "chain has length zero"
  }
  if {$fault ne ""} {
    lappend failures "chain $chain: $fault, after [llength $flops] flops traced from scan_out"
    continue
  }
  puts "scan chain $chain: [llength $flops] flops, inversion [expr {$inversions % 2}]"
  puts $table "$chain [llength $flops] [expr {$inversions % 2}] [join [lreverse $flops]]"
}
close $table

# every scan flop on exactly one chain
set orphans {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend orphans [$inst getName]
  }
}
if {[llength $orphans]} {
  lappend failures "[llength $orphans] scan flops lie on no chain, first [lindex $orphans 0]"
}
puts "scan flops: [dict size $on_chain] on $chain_count chains, [llength $orphans] on none"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
