# Runs the ECO's rule check (flow/eco_rules.tcl) on a routed database for a list of nets,
# as the ECO route runs it on the nets of a round, and prints each violation that names
# one of them. Environment: CHECK_DB (database), CHECK_NETS (file, one net name a line),
# CHECK_WORK (folder for the check's database copy, windows, report and log) and
# ECO_CHECK_TILE (window side in um, as in flow/layout.mk).
read_db $::env(CHECK_DB)
set build $::env(CHECK_WORK)
file mkdir $build/reports $build/logs
set ::env(ECO_ROUND) 1
source [file join [file dirname [info script]] .. .. .. flow eco_rules.tcl]
set block [ord::get_db_block]
set file [open $::env(CHECK_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in $::env(CHECK_DB)"
  }
  lappend nets $net
}
set listed {}
foreach net $nets {
  dict set listed $net 1
}
set found 0
foreach violation [rule_check $nets] {
  set violation_nets [violation_nets $violation]
  if {[llength [lmap net $violation_nets {expr {[dict exists $listed $net] ? $net : [continue]}}]]} {
    incr found
    puts "VIOLATION [lrange $violation 0 1] [lmap net $violation_nets {$net getName}]"
  }
}
puts "ECO RULE CHECK: $found violations at [llength $nets] nets"
