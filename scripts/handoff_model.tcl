source [file join [file dirname [info script]] handoff_setup.tcl]

# With several corners loaded, the fast model takes the slow corner's clock-to-output, so
# each corner is written in a session of its own.
set tag $::env(HANDOFF_CORNER)
read_corners $tag
read_db $::env(HANDOFF_DB)
read_spef $views/mmcs_$tag.spef
read_sdc $work/views_func.sdc
write_timing_model -library_name mmcs_$tag -cell_name mmcs $views/mmcs_$tag.lib
