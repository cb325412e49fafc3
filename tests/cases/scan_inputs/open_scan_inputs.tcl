read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# flops of the chains that stay stitched, traced from their scan_in ports
set kept {}
set chains [expr {[info exists ::env(KEEP_CHAINS)] ? $::env(KEEP_CHAINS) : ""}]
foreach chain $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$chain\] starts no chain"
  }
  set net [$port getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    dict set kept [$next getName] 1
    set net [[$next findITerm QN] getNet]
  }
}

# every other scan input is left open
set opened 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [dict exists $kept [$inst getName]]} continue
  $pin disconnect
  incr opened
}
if {!$opened} {
  error "no scan input was connected"
}
puts "scan inputs opened: $opened, kept in chains [join $chains {, }]: [dict size $kept]"

write_db $::env(OPEN_DB)
