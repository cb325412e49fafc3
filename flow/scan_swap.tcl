source [file join [file dirname [info script]] setup.tcl]

open_stage 04_pdn

# mux-D scan flops
# Every plain flop becomes its SDFH or SDFL twin of the same size and Vt, with D, CLK and QN
# kept and SE on scan_en. The stock scan_replace fails on ASAP7, so the swap is done on the
# database. SI stays open until the chains are stitched after placement. The reset
# synchronizers stay plain, because test_mode bypasses them and they join no chain.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}
set reset_synchronizer {^(u_core_reset|u_cfg_reset|u_core_reset_to_cfg|u_cfg_reset_to_core)[./]}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} continue
  if {[regexp $reset_synchronizer $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set scan [odb::dbInst_create $block $twin "$name.scan"]
  foreach term {CLK D QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan flops: $swapped swapped, $kept reset synchronizer flops kept plain"
if {$kept != 8} {
  error "expected 8 reset synchronizer flops, found $kept"
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![regexp $reset_synchronizer [$inst getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

global_connect
save_stage 05_scan_swap
