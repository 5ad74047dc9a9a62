# finch_dec hold fix by cell swap on the routed database

# A hold miss that the sign-off run finds on the final database is mended by giving a hold buffer of its path the
# slower cell of the same footprint, so that no cell moves and no wire changes. ECO_HOLD_SWAPS lists each swap as
# INSTANCE:MASTER:NET, where NET is the net on the instance's input, so that a database whose repair named its cells
# otherwise stops here. The new master must keep the routed wires' access points on its pins, which the sign-off
# run's routing and LVS checks confirm.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

foreach swap $::env(ECO_HOLD_SWAPS) {
  lassign [split $swap :] name master_name net_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL"} {
    error "ECO hold swap: instance $name or master $master_name not found"
  }
  set input [$inst findITerm A]
  if {$input == "NULL" || [$input getNet] == "NULL" || [[$input getNet] getName] ne $net_name} {
    error "ECO hold swap: the input of $name is not on net $net_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "ECO hold swap: $master_name does not share the footprint of $name ([$old getName])"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] != "NULL" && ![$iterm isSpecial] && [$master findMTerm $pin] == "NULL"} {
      error "ECO hold swap: $master_name has no pin $pin"
    }
  }
  $inst swapMaster $master
  utl::report "ECO hold swap: $name [$old getName] -> $master_name"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
