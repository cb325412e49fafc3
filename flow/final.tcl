source [file join [file dirname [info script]] setup.tcl]

open_stage 13_detail_route

# power via stacks
# Where an M5 strap meets an M8 strap, pdngen stacks V5 and V6 arrays as tall as the M8 strap,
# and their M6 pad (1.54 um) breaks the deck's 0.64 um width limit for M6. Each array is cut
# to POWER_STACK_ROWS cuts about its centre. This only removes metal from the routed layout.
set block [ord::get_db_block]
set rows $::env(POWER_STACK_ROWS)
set trimmed 0
set pads 0
set pad_height 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || ![$via hasParams]} {
        continue
      }
      set params [$via getViaParams]
      if {[[$params getCutLayer] getName] ni {V5 V6} || [$params getNumCutRows] <= $rows} {
        continue
      }
      set name [string map [list _[$params getNumCutRows]_ _${rows}_] [$via getName]]
      if {[set short [$block findVia $name]] eq "NULL"} {
        set short [odb::dbVia_create $block $name]
        $params setNumCutRows $rows
        $short setViaParams $params
      }
      set origin [$box getViaXY]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $short {*}$origin $shape
      incr trimmed
      foreach shape_box [$short getBoxes] {
        if {[[$shape_box getTechLayer] getName] eq "M6"} {
          set pad_height [expr {max($pad_height, [$shape_box getDY])}]
        }
      }
    }
  }
}

# the stack's own M6 pad, upright on a horizontal layer
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDY] <= $pad_height
          || [$box getDX] >= [$box getDY]} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set shape [$box getWireShapeType]
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {$middle - $pad_height / 2}] \
        [$box xMax] [expr {$middle + $pad_height / 2}] $shape
      odb::dbSBox_destroy $box
      incr pads
    }
  }
}
puts "power via stacks: $trimmed arrays cut to $rows rows, $pads M6 pads to $pad_height nm"

# filler
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
save_stage 14_final

# hand-over views
# The DEF feeds the GDS merge. The netlist leaves out cells without logic.
write_def $build/14_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL*] $build/mmcs_final.v
