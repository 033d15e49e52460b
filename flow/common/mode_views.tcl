# Timing view of a level in one mode and corner
# It reads the SPEF that the views of 1.6T mode wrote for the corner, so every
# mode's view sees the same parasitics. As there, the constraints come without
# driving cells and with no source latency.
source [file join [file dirname [info script]] timing_session.tcl]

read_spef [level_env SPEF]
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
set name ${design}_[level_env MODE]_[level_env CORNER]
write_timing_model -library_name $name [level_env VIEWS]/$name.lib
