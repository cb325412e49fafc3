source [file join [file dirname [info script]] handoff_setup.tcl]

set check_name $::env(HANDOFF_CHECK)
source [file join [file dirname [info script]] check_items.tcl]

proc finish {} {
  if {$::failures || !$::passes} {
    puts "HANDOFF CHECK $::check_name FAIL ($::failures items)"
    exit 1
  }
  puts "HANDOFF CHECK $::check_name PASS ($::passes items)"
  exit 0
}

# the first few of a list, for a report line
proc first {items} {
  if {![llength $items]} {
    return ""
  }
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", ..."
  }
  return " ($shown)"
}

proc require_file {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
}

# ports compared between the timing model and the netlist, by clock
set compared_inputs {
  clk {vi_event[*] vi_event_valid vi_step ns_vterm[*] ns_vterm_arm[*] ns_vterm_valid}
  cfg_clk {reg_req reg_write reg_addr[*] reg_wdata[*]}
}
set compared_outputs {
  clk {vi_vcap[*] vi_vcap_valid ns_arm_voltage[*] ns_arm_current[*] ns_arm_valid}
  cfg_clk {reg_ack reg_rdata[*]}
}

# Both sides of the comparison take these constraints: the specification's clocks, port
# delays of zero against the clock port, the neighbours' drivers on the data inputs and
# their loads, and neither derates nor uncertainty, which a timing model leaves to the top.
# The clock ports have no driver, as when the models were written.
proc comparison_constraints {} {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  dict for {clock ports} $::compared_inputs {
    set_input_delay 0 -clock $clock [get_ports $ports]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports $ports]
  }
  dict for {clock ports} $::compared_outputs {
    set_output_delay 0 -clock $clock [get_ports $ports]
  }
  set_load 4 [get_ports {vi_vcap[*] vi_vcap_valid}]
  set_load 10 [get_ports {ns_arm_voltage[*] ns_arm_current[*] ns_arm_valid reg_ack reg_rdata[*]}]
}

# {port setup_slack hold_slack} for every compared port whose paths reach its clock's
# registers, in ps. Tied outputs and unread inputs have no path and are left out.
proc port_slacks {} {
  set rows {}
  foreach {direction groups} [list input $::compared_inputs output $::compared_outputs] {
    dict for {clock ports} $groups {
      foreach port [get_ports $ports] {
        set slacks {}
        foreach delay {max min} {
          if {$direction eq "input"} {
            set path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay]
          } else {
            set path [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay]
          }
          if {![llength $path]} break
          lappend slacks [get_property $path slack]
        }
        if {[llength $slacks] == 2} {
          lappend rows [list [get_full_name $port] {*}$slacks]
        }
      }
    }
  }
  return $rows
}
