source [file join [file dirname [info script]] handoff_setup.tcl]

# The mode's constraints are read as sign-off reads them. Port budgets count from the
# register whose clock arrival is nearest the mean at every corner, which write_sdc keeps
# as a reference pin.
set mode $::env(HANDOFF_MODE)
read_corners $corners
read_db $::env(HANDOFF_DB)
foreach tag $corners {
  read_spef -corner $tag $views/mmcs_$tag.spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(PROJECT_ROOT)/constraints/$mode.sdc
write_sdc -no_timestamp $views/mmcs_$mode.sdc
