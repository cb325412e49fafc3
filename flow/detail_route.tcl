source [file join [file dirname [info script]] setup.tcl]

open_stage 12_global_route
source $platform/fastroute.tcl
file mkdir $build/reports

# detailed route on the saved guides
if {![grt::have_routes]} {
  error "the database holds no global route"
}
detailed_route -output_drc $build/reports/13_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
set file [open $build/reports/13_route_drc.rpt]
puts "detailed route: [regexp -all {violation type} [read $file]] violations"
close $file

check_antennas -verbose
global_connect
save_stage 13_detail_route
