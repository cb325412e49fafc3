source [file join [file dirname [info script]] handoff_check_setup.tcl]

# The physical netlist holds every cell of the database, the logic one all but fill, taps
# and decap.
set netlist $::env(HANDOFF_NETLIST)
set kind $::env(HANDOFF_NETLIST_KIND)

proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]] ||
    [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Names are compared without escapes, since the netlist reads the database's instance
# g_lane\[0\].u_lane/_09210_ back as g_lane\[0\].u_lane\/_09210_.
proc plain {name} {
  string map {\\ {}} $name
}

proc cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [plain [$inst getName]] [[$inst getMaster] getName]
  }
  return $cells
}

set reference [odb::dbDatabase_create]
section netlist/database {
  require_file $::env(HANDOFF_DB)
  odb::read_db $reference $::env(HANDOFF_DB)
  set expected {}
  set physical 0
  foreach inst [[[$reference getChip] getBlock] getInsts] {
    if {[physical_only [$inst getMaster]]} {
      incr physical
      if {$kind eq "logic"} continue
    }
    dict set expected [plain [$inst getName]] [[$inst getMaster] getName]
  }
}

# the netlist, linked with the kit's cells and the SRAM as a new user links it
section netlist/link/$kind {
  require_file $netlist
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_128x64.lef
  read_verilog $netlist
  link_design mmcs
  set block [ord::get_db_block]
  set found [cells $block]
  result 1 netlist/link/$kind "[dict size $found] cells"
}

section netlist/cells/$kind {
  set missing {}
  set changed {}
  dict for {name master} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $master} {
      lappend changed "$name ([dict get $found $name], database $master)"
    }
  }
  set extra [expr {[dict size $found] - [dict size $expected] + [llength $missing]}]
  set ok [expr {![llength $missing] && !$extra && ![llength $changed]}]
  result $ok netlist/cells/$kind "[dict size $found] cells, database [dict size $expected] ($physical fill, tap and decap cells\
    [expr {$kind eq "logic" ? "left out" : "included"}]), missing [llength $missing][first $missing], extra $extra,\
    other master [llength $changed][first $changed]"
}

# Only the physical netlist carries supplies: each cell's supply pins on VDD and VSS.
if {$kind eq "physical"} {
  section netlist/supplies {
    set open 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
          incr open
        }
      }
    }
    result [expr {!$open}] netlist/supplies "$open supply pins not on VDD or VSS"
  }
}

finish
