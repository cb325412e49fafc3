# Flops whose only output is inverted (DFFHQN, SDFH) and the inverters on that output,
# counted by what each inverter drives. Run in openroad after read_db; writes to stdout.
# Classes of an inverter's loads: registers (flop D or SI pins only), macro (SRAM pins only),
# port, logic (gates only), mixed (more than one kind).
set block [ord::get_db_block]

proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

set counts [dict create]
set flops 0
set with_inverter 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set qn [$inst findITerm QN]
  if {$qn eq "NULL"} continue
  incr flops
  set net [$qn getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inverter [$load getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} continue
    set out [lindex [lmap t [$inverter getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0]
    set out_net [$out getNet]
    set kinds {}
    foreach sink [$out_net getITerms] {
      if {![$sink isInputSignal]} continue
      lappend kinds [load_kind $sink]
    }
    if {[llength [$out_net getBTerms]]} {
      lappend kinds port
    }
    set kinds [lsort -unique $kinds]
    set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
    if {$kind eq "register"} {
      set kind registers
    }
    # the other loads of the flop's own output net
    set others [expr {[llength [$net getITerms]] - 2 + [llength [$net getBTerms]]}]
    set shared [expr {$others > 0 ? "shared" : "alone"}]
    dict incr counts "$kind $shared"
    incr with_inverter
  }
}
puts "flops with an inverted output only: $flops"
puts "inverters on such outputs: $with_inverter"
puts "by what the inverter drives, and whether the flop's output has other loads:"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-20s %6d" $key [dict get $counts $key]]
}
