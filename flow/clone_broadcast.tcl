source [file join [file dirname [info script]] setup.tcl]

open_stage 06_global_place

set block [ord::get_db_block]
set limit $::env(BROADCAST_LIMIT)

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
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

# endpoints behind the buffers of a net
# Returns the endpoint pins and the buffers passed on the way. An inverter counts as an
# endpoint, so that every endpoint keeps the flop's polarity.
proc endpoints {net} {
  set pins {}
  set buffers {}
  if {[llength [$net getBTerms]]} {
    error "broadcast net [$net getName] reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lassign [endpoints [output_net $inst]] below_pins below_buffers
      lappend buffers $inst {*}$below_buffers
      lappend pins {*}$below_pins
    } else {
      lappend pins $iterm
    }
  }
  list $pins $buffers
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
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
    lassign [endpoints $net] pins buffers
    set count [llength $pins]
    set worst [expr {max($worst, $count)}]
    if {$count <= $limit} continue
    set groups [expr {($count + $limit - 1) / $limit}]

    # take the buffers out, then give each group a flop of its own
    foreach buffer $buffers {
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
      foreach pin $group {
        $pin disconnect
        $pin connect $copy_net
      }
      lassign [centroid $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
    incr cloned
  }
}
puts "broadcast flops over $limit endpoints: $cloned, copies added: $copies, largest count before: $worst"

global_connect
save_stage 07_clone_broadcast
