package require json

# A want is a list of flops and the parity that their polarities must add up to. Each source
# (a flop's Q, an input port or a macro output) costs one inverter when any of its wants is
# missed.
proc trace_source {bit} {
  upvar through through sources sources
  set parity 0
  while {[dict exists $through $bit]} {
    lassign [dict get $through $bit] bit inverted
    set parity [expr {$parity ^ $inverted}]
  }
  if {![dict exists $sources $bit]} {
    return {}
  }
  list $bit [dict get $sources $bit] $parity
}

proc missed_sources {names} {
  upvar groups groups inverted inverted
  set missed 0
  foreach source $names {
    foreach want [dict get $groups $source] {
      lassign $want flops parity
      foreach flop $flops {
        set parity [expr {$parity ^ [dict get $inverted $flop]}]
      }
      if {$parity} {
        incr missed
        break
      }
    }
  }
  return $missed
}

# Polarity is chosen in each module, and ports and macro pins keep true values. A link between
# two flops needs no inverter when their polarities differ, a flop that drives a port or a macro
# input needs none when it is inverted, and one fed from a port or a macro output needs none
# when it is not. A NOT on the way flips the rule.
proc choose_polarity {module} {
  # sources, sinks and flops
  set flops [dict create]
  set through [dict create]
  set sources [dict create]
  set sinks {}
  dict for {name port} [dict get $module ports] {
    foreach bit [dict get $port bits] {
      if {[dict get $port direction] eq "input"} {
        dict set sources $bit {}
      } else {
        lappend sinks $bit
      }
    }
  }
  dict for {name cell} [dict get $module cells] {
    set type [dict get $cell type]
    set pins [dict get $cell connections]
    if {[string match {$_*DFF*_} $type]} {
      dict set flops $name [list [dict get $pins D] [dict get $pins Q] [regexp {^\$_DFF_[NP]_$} $type]]
      dict set sources [dict get $pins Q] $name
    } elseif {$type in {$_NOT_ $_BUF_}} {
      dict set through [dict get $pins Y] [list [dict get $pins A] [expr {$type eq {$_NOT_}}]]
    } else {
      dict for {pin bits} $pins {
        foreach bit $bits {
          if {[dict get $cell port_directions $pin] eq "output"} {
            dict set sources $bit {}
          } else {
            lappend sinks $bit
          }
        }
      }
    }
  }

  # wants of each source
  # Only a plain flop takes its D from the link itself. Enables and synchronous resets become
  # logic in front of D, which absorbs the NOT.
  set groups [dict create]
  foreach bit $sinks {
    lassign [trace_source $bit] source flop parity
    if {$flop ne ""} {
      dict lappend groups $source [list [list $flop] [expr {1 ^ $parity}]]
    }
  }
  dict for {name flop} $flops {
    lassign $flop d q plain
    if {!$plain} continue
    lassign [trace_source $d] source driver parity
    if {$source eq "" || $driver eq $name} continue
    if {$driver eq ""} {
      dict lappend groups $source [list [list $name] $parity]
    } else {
      dict lappend groups $source [list [list $driver $name] [expr {1 ^ $parity}]]
    }
  }
  set member [dict create]
  set links [dict create]
  set fixed {}
  dict for {source wants} $groups {
    foreach want $wants {
      lassign $want names parity
      foreach name $names {
        dict lappend member $name $source
      }
      if {[llength $names] == 1} {
        lappend fixed [lindex $names 0] $parity
      } else {
        lassign $names first second
        dict lappend links $first [list $second $parity]
        dict lappend links $second [list $first $parity]
      }
    }
  }

  set inverted [dict create]
  foreach name [dict keys $flops] {
    dict set inverted $name 0
  }
  set missed_before [missed_sources [dict keys $groups]]

  # two-colouring, walked first from the flops that a port or macro fixes
  set inverted [dict create]
  foreach name [dict keys $flops] {
    lappend fixed $name 0
  }
  foreach {start value} $fixed {
    if {[dict exists $inverted $start]} continue
    dict set inverted $start $value
    set queue [list $start]
    while {[llength $queue]} {
      set queue [lassign $queue name]
      if {![dict exists $links $name]} continue
      foreach link [dict get $links $name] {
        lassign $link other parity
        if {[dict exists $inverted $other]} continue
        dict set inverted $other [expr {[dict get $inverted $name] ^ $parity}]
        lappend queue $other
      }
    }
  }

  # single flips while one saves an inverter
  set improved 1
  while {$improved} {
    set improved 0
    dict for {name names} $member {
      set names [lsort -unique $names]
      set before [missed_sources $names]
      dict set inverted $name [expr {1 ^ [dict get $inverted $name]}]
      if {[missed_sources $names] < $before} {
        set improved 1
      } else {
        dict set inverted $name [expr {1 ^ [dict get $inverted $name]}]
      }
    }
  }

  set chosen {}
  dict for {name value} $inverted {
    if {$value} {
      lappend chosen [lindex [dict get $flops $name] 1]
    }
  }
  list [dict size $flops] $missed_before [missed_sources [dict keys $groups]] $chosen
}

# The mapper's only flop, DFFHQNx1, has QN alone, so a flop that drives another flop's D, a
# port or a macro pin with no logic in between costs an inverter. The flops chosen above keep
# their value inverted instead, with a NOT on D and on Q that ABC cancels against it.
# This proc exists before the stock script imports the Yosys commands, and the import leaves it
# in place, so the stock call to dfflibmap comes here.
proc dfflibmap {args} {
  # flops, ports and macro pins without the logic
  set links $::env(OBJECTS_DIR)/flop_links.json
  design -save unmapped
  delete t:\$_* t:\$_*DFF*_ %d t:\$_NOT_ %d t:\$_BUF_ %d
  setattr -unset src
  select *
  write_json -selected -noscopeinfo $links
  select -clear
  set file [open $links]
  set design [json::json2dict [read $file]]
  close $file
  design -load unmapped
  design -delete unmapped

  # Each chosen flop gets an initial value of 1, which zinit turns into an inverted flop of the
  # same name with its reset value flipped. The flow has no initial values, so all are removed
  # again.
  dict for {module_name module} [dict get $design modules] {
    lassign [choose_polarity $module] flops before after chosen
    set wires [dict create]
    dict for {wire_name wire} [dict get $module netnames] {
      set bits [dict get $wire bits]
      for {set index 0} {$index < [llength $bits]} {incr index} {
        dict set wires [lindex $bits $index] [list $wire_name $index [llength $bits]]
      }
    }
    set init [dict create]
    foreach bit $chosen {
      lassign [dict get $wires $bit] wire_name index width
      if {![dict exists $init $wire_name]} {
        dict set init $wire_name [string repeat x $width]
      }
      dict set init $wire_name [string replace [dict get $init $wire_name] end-$index end-$index 1]
    }
    dict for {wire_name value} $init {
      rtlil::set_attr $module_name $wire_name init $value
    }
    puts "flop polarity: $module_name, [llength $chosen] of $flops flops inverted, inverters on links $before before, $after after"
  }
  zinit
  setattr -unset init

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
