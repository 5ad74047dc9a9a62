# finch_dec timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set eco_results $::env(ECO_RESULTS)

# Net names
# Verilog keeps nets and instances in one name space, so a net that shares an instance's name makes the netlist
# unreadable. Databases built before the clock-tree stage named its test-clock delay nets apart have such nets.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] != "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::report "ECO: $renamed nets renamed apart from instances"

# Cells before the repair
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The router keeps every wire that it is not told to redo, so the nets of new, resized or moved cells lose theirs.
# With ECO_REPAIR at 0 the stage only renames, and the routed wires stay as they are.
set repair $::env(ECO_REPAIR)
if {$repair} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  check_placement
}

set changed_nets [dict create]
set new_cells 0
set changed_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: $new_cells new cells, $changed_cells resized or moved, [dict size $changed_nets] nets to reroute"
if {$repair} {
  global_route -end_incremental
}

# Routing of the changed nets
if {[dict size $changed_nets] > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args [concat $route_args $::env(DETAILED_ROUTE_ARGS)]
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

# Fill and supplies
if {$repair} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# The final report extracts the wires after it has written the database. Extraction here would rewrite every
# wire's encoding first, and the GDS stream then loses short M2 segments.
write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
