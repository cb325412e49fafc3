source [file join [file dirname [info script]] setup.tcl]

read_technology
read_libraries
read_verilog $build/01_synth.v
link_design mmcs
read_constraints

# synthesis buffers
# ABC buffers fanout for its own delay model, about 6,200 BUFx2 on this netlist, most of
# which electrical and timing repair find no use for once cells are placed.
remove_buffers

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set band_area 0.0
set sequencer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^u_seq[./]} [$inst getName]]} {
    set sequencer_area [expr {$sequencer_area + $area}]
  } elseif {![string match g_lane* [$inst getName]]} {
    set band_area [expr {$band_area + $area}]
  }
}
set margin $::env(CORE_MARGIN)

# The outline was fixed at RTL freeze from the synthesized area of that netlist. It stays
# as it is when later netlists come out smaller.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# lane columns
# The north band above the columns holds the summer, the arm stage and both sides of the
# register port. It is sized for its cells at BAND_DENSITY, which leaves room for scan flops
# and buffers, and is never lower than NORTH_BAND.
set lanes 6
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set column_width [expr {floor($core_width / $lanes / $site_width) * $site_width}]
set band [expr {max($::env(NORTH_BAND), $band_area / $::env(BAND_DENSITY) / $core_width)}]
set lane_top [expr {$core_top - ceil($band / $row_height) * $row_height}]
puts [format "north band %.2f um for %.1f um2 of cells" [expr {$core_top - $lane_top}] $band_area]
proc column_left {lane} {
  expr {$::core_left + $lane * $::column_width}
}

# pins
# Pins run on M5 along the north and south edges and on M4 along the west edge, each on a
# track and listed in the order in which they stand from west to east or south to north.
proc track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc place_pin_at {name side position} {
  switch $side {
    south { place_pin -pin_name $name -layer M5 -location [list $position 0.24] -pin_size {0.024 0.48} }
    north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$::die_height - 0.24}]] -pin_size {0.024 0.48} }
    west { place_pin -pin_name $name -layer M4 -location [list 0.24 $position] -pin_size {0.48 0.024} }
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_pin_group {names side first pitch} {
  set index 0
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "port $name is missing from the netlist"
    }
    place_pin_at $name $side [track [expr {$first + $index * $pitch}] 0.012 0.048]
    incr index
  }
}

# south edge: each lane's event slice and result in front of its column
set south_pitch [expr {min(0.48, floor($column_width / 53.0 / 0.048) * 0.048)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [concat [lrange [bus_bits vi_event 156] [expr {26 * $lane}] [expr {26 * $lane + 25}]] \
    [lrange [bus_bits vi_vcap 144] [expr {24 * $lane}] [expr {24 * $lane + 23}]]]
  set center [expr {[column_left $lane] + $column_width / 2.0}]
  place_pin_group $names south [expr {$center - 24.5 * $south_pitch}] $south_pitch
}
place_pin_group {vi_event_valid vi_step vi_vcap_valid} south [expr {[column_left 3] - $south_pitch}] $south_pitch

# north edge: network link west of the clocks, register port east of them
set north_pitch 0.48
set center [expr {$die_width / 2.0}]
place_pin_group {rst_n clk cfg_clk cfg_rst_n} north [expr {$center - 3 * $north_pitch}] [expr {2 * $north_pitch}]
set link [concat [bus_bits ns_vterm 24] [bus_bits ns_vterm_arm 3] ns_vterm_valid \
  [bus_bits ns_arm_voltage 24] [bus_bits ns_arm_current 18] ns_arm_valid]
place_pin_group $link north [expr {$center - 6 * $north_pitch - [llength $link] * $north_pitch}] $north_pitch
set register [concat reg_req reg_write [bus_bits reg_addr 12] [bus_bits reg_wdata 32] reg_ack [bus_bits reg_rdata 32]]
place_pin_group $register north [expr {$center + 6 * $north_pitch}] $north_pitch

# west edge: scan and test
set scan {scan_en test_mode}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pitch [expr {floor(($core_height - 10.0) / [llength $scan] / 0.048) * 0.048}]
place_pin_group $scan west [expr {$core_bottom + 5.0}] $west_pitch

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the outline"
  }
}

# state bank SRAMs
# Each SRAM stands in its lane's column at one height. Even lanes put theirs against the east
# side of the column and odd lanes against the west side, mirrored, so that each pair abuts
# across a column boundary and every pin edge faces its own column's logic.
set halo $::env(MACRO_HALO)
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    error "macro [$inst getName] belongs to no lane"
  }
  dict set srams $lane $inst
}
if {[dict size $srams] != $lanes} {
  error "found [dict size $srams] lane SRAMs, expected $lanes"
}

# The SRAM row starts on a row boundary at which the macro's M4 pins also fall on M4 tracks,
# which happens every eighth row. Off those rows, rails end in stubs over the macro or pins
# lose their tracks.
set master [[lindex [dict values $srams] 0] getMaster]
set pin_box [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set row [expr {round($::env(SRAM_HEIGHT_FRACTION) * ($lane_top - $core_bottom) / $row_height)}]
while {(round(($core_bottom + $row * $row_height) * $dbu) + $pin_center - $m4_origin) % $m4_pitch} {
  incr row
}
set sram_bottom [expr {round(($core_bottom + $row * $row_height) * $dbu)}]

foreach lane [lsort -integer [dict keys $srams]] {
  set inst [dict get $srams $lane]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$lane % 2 == 0} {
    set x [expr {floor(([column_left [expr {$lane + 1}]] - $halo - $width) / $site_width) * $site_width}]
    set orient R0
  } else {
    set x [expr {ceil(([column_left $lane] + $halo) / $site_width) * $site_width}]
    set orient MY
  }
  set x [expr {round($x * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $sram_bottom
  $inst setPlacementStatus FIRM
  puts "SRAM [$inst getName] at [expr {$x / double($dbu)}] [expr {$sram_bottom / double($dbu)}] $orient"
}
check_macros

# tie cells next to their loads
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# The tie cells stand at their loads' origins, some inside an SRAM. Global placement takes
# them from scratch like every other cell, and they join their lane's region below.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# lane regions
# Each lane's cells are held in its column below the north band. The SRAM stays inside the
# box and joins the lane's group, since the placer counts a fixed cell inside a region only if
# it is a member. Left out, it was no obstacle there, and about 1,300 cells of each lane lay on
# it after global placement, which legalization then packed at 85 to 98% around its edges.
# The sequencer takes a notch at the south end of the boundary between lanes 2 and 3, beside
# the valid and step pins.
set notch_width $column_width
set notch_height [expr {ceil($sequencer_area / $::env(BAND_DENSITY) / $notch_width / $row_height) * $row_height}]
set notch_left [expr {[column_left 3] - $notch_width / 2}]
set notch_right [expr {[column_left 3] + $notch_width / 2}]
set notch_top [expr {$core_bottom + $notch_height}]

proc cut {boxes hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend pieces $box
      continue
    }
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    if {$hx0 > $x0} { lappend pieces [list $x0 [expr {max($y0, $hy0)}] $hx0 [expr {min($y1, $hy1)}]] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 [expr {max($y0, $hy0)}] $x1 [expr {min($y1, $hy1)}]] }
  }
  # slivers narrower than a site or lower than a row hold no cell
  set kept {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$x1 - $x0 >= $::site_width && $y1 - $y0 >= $::row_height} {
      lappend kept $piece
    }
  }
  return $kept
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set boxes [list [list [column_left $lane] $core_bottom [column_left [expr {$lane + 1}]] $lane_top]]
  set boxes [cut $boxes [list $notch_left $core_bottom $notch_right $notch_top]]
  set region [odb::dbRegion_create $block "lane$lane"]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region "lane$lane"]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> owner] && $owner == $lane} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "no cells found for lane $lane"
  }
  puts "region lane$lane: $members cells in [llength $boxes] boxes"
}

# keep-outs beside the SRAMs
# A soft blockage along each pin edge leaves room for the hold buffers that the SRAM inputs
# need, and soft blockages over the mouths of the channels between SRAM pairs keep the
# placer from packing cells where the channel's wires enter and leave.
proc soft_blockage {x0 y0 x1 y1} {
  set dbu $::dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

set clearance $::env(SRAM_PIN_CLEARANCE)
set mouth 2.16
set channel_edges [list $core_left]
foreach lane [lsort -integer [dict keys $srams]] {
  set inst [dict get $srams $lane]
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    soft_blockage [expr {$left - $halo - $clearance}] [expr {$bottom - $halo}] [expr {$left - $halo}] [expr {$top + $halo}]
    lappend channel_edges $left
  } else {
    soft_blockage [expr {$right + $halo}] [expr {$bottom - $halo}] [expr {$right + $halo + $clearance}] [expr {$top + $halo}]
    lappend channel_edges $right
  }
}
lappend channel_edges [expr {$core_left + $core_width}]
foreach {west east} $channel_edges {
  set west [expr {$west == $core_left ? $west : $west + $halo}]
  set east [expr {$east == $core_left + $core_width ? $east : $east - $halo}]
  soft_blockage $west [expr {$bottom - $halo - $mouth}] $east [expr {$bottom - $halo}]
  soft_blockage $west [expr {$top + $halo}] $east [expr {$top + $halo + $mouth}]
}

save_stage 02_floorplan
