source [file join [file dirname [info script]] setup.tcl]

open_stage 06_global_place

set block [ord::get_db_block]

# One endpoint of each flop is kept for its successor in the scan chain, stitched later.
set limit [expr {$::env(BROADCAST_LIMIT) - 1}]

# 0 for a buffer, 1 for an inverter, empty for any other cell
proc repeater_inversion {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^INV} $name]} {
    return 1
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc output_net {inst} {
  [output_pin $inst] getNet
}

# endpoints behind the buffers and inverters of a net
# Returns each endpoint pin with its polarity against the flop's output, and the repeaters
# passed on the way.
proc endpoints {net inverted} {
  set pins {}
  set repeaters {}
  if {[llength [$net getBTerms]]} {
    error "broadcast net [$net getName] reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set inversion [repeater_inversion $inst]
    if {$inversion ne ""} {
      lassign [endpoints [output_net $inst] [expr {$inverted ^ $inversion}]] below_pins below_repeaters
      lappend repeaters $inst {*}$below_repeaters
      lappend pins {*}$below_pins
    } else {
      lappend pins [list $iterm $inverted]
    }
  }
  list $pins $repeaters
}

proc pin_location {pin} {
  set box [[[lindex $pin 0] getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# split the endpoints into groups of at most limit
# Each cut halves the group across its longer side, so that every copy serves a compact area.
proc split_pins {pins groups} {
  if {$groups == 1} {
    return [list $pins]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend keyed [list $x $y $pin]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted {}
  foreach item [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $item 2]
  }
  set first_groups [expr {$groups / 2}]
  set cut [expr {([llength $pins] * $first_groups + $groups - 1) / $groups}]
  concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_pins [lrange $sorted $cut end] [expr {$groups - $first_groups}]]
}

proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# broadcast flops
# Lane copies are cloned first: their clones load the next-arm bus flops, which are judged after.
set cloned 0
set copies 0
set inverters 0
set worst 0
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend flops [list [string map {\\ {}} [$inst getName]] $inst]
  }
}
set flops [lsort -index 0 $flops]
foreach pattern [regexp -all -inline {\S+} $::env(BROADCAST_FLOPS)] {
  foreach item $flops {
    lassign $item name inst
    if {![regexp $pattern $name]} continue
    set net [output_net $inst]
    lassign [endpoints $net 0] pins repeaters
    set count [llength $pins]
    set worst [expr {max($worst, $count)}]
    if {$count <= $limit} continue
    set groups [expr {($count + $limit - 1) / $limit}]

    # take the repeaters out, then give each group a flop of its own, and an inverter for
    # the endpoints that were behind an odd number of inverters
    set inverter_master NULL
    foreach buffer $repeaters {
      if {[repeater_inversion $buffer]} {
        set inverter_master [$buffer getMaster]
      }
      set buffered [output_net $buffer]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered
    }
    set index 0
    foreach group [split_pins $pins $groups] {
      if {$index == 0} {
        set copy $inst
        set copy_net $net
      } else {
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$index"]
        set copy_net [odb::dbNet_create $block "[$net getName]_clone$index"]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set source [$iterm getNet]
          if {$source ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $source
          }
        }
        [$copy findITerm [[[output_pin $inst] getMTerm] getName]] connect $copy_net
        incr copies
      }
      set inverted {}
      foreach pin $group {
        lassign $pin iterm inversion
        $iterm disconnect
        if {$inversion} {
          lappend inverted $pin
        } else {
          $iterm connect $copy_net
        }
      }
      if {[llength $inverted]} {
        set inverter [odb::dbInst_create $block $inverter_master "[$copy getName]_inverter"]
        set inverted_net [odb::dbNet_create $block "[$copy_net getName]_inverted"]
        [$inverter findITerm A] connect $copy_net
        [$inverter findITerm Y] connect $inverted_net
        foreach pin $inverted {
          [lindex $pin 0] connect $inverted_net
        }
        lassign [centroid $inverted] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        incr inverters
      }
      lassign [centroid $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
    incr cloned
  }
}
puts "broadcast flops over $limit endpoints: $cloned, copies added: $copies, inverters: $inverters, largest count before: $worst"

global_connect
save_stage 07_clone_broadcast
