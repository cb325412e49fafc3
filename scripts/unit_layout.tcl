# Every instance of the database is put in one class, by master or by the name that the
# stage that made it gives. A name that fits no class stops the count.
set block [ord::get_db_block]

set classes {
  {^hold[0-9]+$}              hold
  {^clkbuf_}                  clock_buffer
  {^clkload[0-9]+$}           clock_load
  {^delaybuf_}                clock_latency
  {^sram_clock_delay_}        sram_clock_delay
  {_clone[0-9]+$}             broadcast_copy
  {_inverter$}                broadcast_inverter
  {^(input|output)[0-9]+$}    port_buffer
  {^(load_slew|wire)[0-9]+$}  electrical_repair
  {^(rebuffer|split)[0-9]+$}  setup_repair
  {^_[0-9]+_$}                synthesized
  {\$_[A-Z0-9_]+$}            synthesized
  {\.u_icg$}                  synthesized
}

# true when every pin behind a hold buffer, through more hold buffers, is a scan input
proc feeds_scan_only {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[regexp {^hold[0-9]+$} [regsub {^.*[^\\]/} [$next getName] {}]]} {
        if {![feeds_scan_only $next]} {
          return 0
        }
      } elseif {[[$load getMTerm] getName] ne "SI"} {
        return 0
      }
    }
  }
  return 1
}

# true when a hold buffer, through more hold buffers, is driven from an input port
proc fed_from_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^hold[0-9]+$} [regsub {^.*[^\\]/} [[$driver getInst] getName] {}]]} {
        return [fed_from_port [$driver getInst]]
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regsub {^.*[^\\]/} [$inst getName] {} leaf

  if {[$master isBlock]} {
    set class sram
  } elseif {[string match TAPCELL* [$master getName]]} {
    set class tapcell
  } elseif {[string match TIE* [$master getName]]} {
    set class tie
  } else {
    set class ""
    foreach {pattern name} $classes {
      if {[regexp $pattern $leaf]} {
        set class $name
        break
      }
    }
    if {$class eq ""} {
      error "no class for instance [$inst getName] ([$master getName])"
    }
  }
  if {$class eq "hold" && [feeds_scan_only $inst]} {
    set class hold_scan
  } elseif {$class eq "hold" && [fed_from_port $inst]} {
    set class hold_port
  }
  incr count($class)
  if {$class eq "synthesized" && [$master isSequential]} {
    incr count(synthesized_sequential)
  }
}

foreach class [lsort [array names count]] {
  puts "layout $class $count($class)"
}
