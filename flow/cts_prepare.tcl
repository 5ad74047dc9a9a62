# Clock tree preparation: wire model, leaf cells, taps and trunks

# Clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while M5, where the tree runs, has 19.
set_wire_rc -clock -layer M5

set script_dir [file dirname [info script]]
source $script_dir/clock_leaves.tcl
source $script_dir/clock_trunk.tcl

# The tree builder builds below the taps only. Named in -clk_nets, it leaves the trunks, the leaf cells' own nets and
# everything above the taps as they are.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_tap_nets}"
utl::report "Clock tree builder: [llength $::clock_tap_nets] tap nets"
