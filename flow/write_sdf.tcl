# SDF of the routed database at one corner, for the timed switching simulation

set corner $::env(SDF_CORNER)
set database $::env(SDF_DB)
set parasitics $::env(SDF_SPEF)
set output $::env(SDF_OUT)

# One corner
source [file join [file dirname [info script]] handoff_libraries.tcl]
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $database
read_spef $parasitics

# Port drivers and loads
# The simulation takes the cell and wire delays as they are, so the sign-off derates are removed again.
read_sdc constraints/environment.sdc
unset_timing_derate

write_sdf -divider / -digits 4 -no_timestamp $output
utl::report "write_sdf $corner: wrote $output"
