# Scan-inserted netlist of finch_dec from the routed database

set database $::env(HANDOFF_DB)
set output $::env(HANDOFF_DIR)/finch_dec.v

read_db $database

# Physical-only cells
# Taps, fillers and decaps have no Liberty view and no function, so they are left out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $output

# Scan chains
# Each scan_out must be driven by a scan flip-flop, through buffers and inverters at most. The RTL ties them low, so a
# database from before the chains were stitched fails here.
proc chain_end {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        return [chain_end [[$inst findITerm A] getNet]]
      }
      return $master
    }
  }
  return "no driver"
}

set unstitched {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set driver [chain_end [$bterm getNet]]
    if {![string match SDF* $driver]} {
      lappend unstitched "[$bterm getName] ($driver)"
    }
  }
}
if {[llength $unstitched] > 0} {
  file delete $output
  error "handoff_netlist: [llength $unstitched] scan outputs come from no scan flip-flop: [join $unstitched {, }]"
}
utl::report "handoff_netlist: wrote $output"
