# finch_dec timing ECO on the routed database

set eco_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_input $::env(ECO_INPUT)
log_cmd read_db $eco_input/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Extracted wires at both corners
# The final report wrote this SPEF from the same database. It is read before the constraints, so that the port budgets
# count from the register nearest the extracted mean arrival, as in sign-off. With the clock trunk rule (below), the
# stage reads the copy of it that flow/trunk_spef.py writes, in which the trunk nets have the spaced wires' estimated
# parasitics, as the clock refit saw them.
set eco_spef [expr {[env_var_exists_and_non_empty ECO_SPEF] ? $::env(ECO_SPEF) : "$eco_input/6_final.spef"}]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $eco_spef
}

# Constraints
# The flow constraints time the functional clocks and test_clk together with scan_en and test_mode free, so one pass
# repairs the shift paths as well as those of both functional modes.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Untouched nets keep their extracted parasitics. Repair estimates the nets it changes from their global routes, so
# the router's guides are loaded first, and congestion must not stop the repair's own incremental routes.
est::set_parasitics_src detailed_routing
grt::have_routes
grt::set_allow_congestion 1

# Net names
# Verilog keeps nets and instances in one name space, so a net that shares an instance's name makes the netlist
# unreadable. Databases built before the clock-tree stage named its test-clock delay nets apart have such nets.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::report "ECO: $renamed nets renamed apart from instances"

proc slew_violations {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -max_count 1000000
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::report [format "ECO %s, flow constraints, %s: setup %.1f ps, hold %.1f ps, %d slew violations" $stage \
      $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [slew_violations $corner]]
  }
  utl::report [format "ECO %s, flow constraints: %d setup and %d hold endpoints violated" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Each net's pins, and each cell's master and location, so that the nets that change can be found after the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_pin_map {block} {
  set map [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set map [$net getName] [net_pins $net]
    }
  }
  return $map
}

# Cell in front of some input pins of one net
# The cell is made in the database and left where its loads are, for the detailed placement below to legalize.
# insert_buffer stops with signal 8 in its own legalization on this database (Opendp::pointOffMacro).
proc insert_cell_before {block master inst_name net_name iterms} {
  if {"NULL" in $iterms} {
    error "ECO: a load pin of $inst_name is not in the database"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  if {$inst == "NULL" || $net == "NULL"} {
    error "ECO: $inst_name or $net_name exists already"
  }
  set source_net [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    set location [[$iterm getInst] getLocation]
    set x [expr {$x + [lindex $location 0] / [llength $iterms]}]
    set y [expr {$y + [lindex $location 1] / [llength $iterms]}]
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] == "SIGNAL"} {
      $iterm connect [expr {[$mterm getIoType] == "INPUT" ? $source_net : $net}]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc cell_map {block} {
  set map [dict create]
  foreach inst [$block getInsts] {
    dict set map [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $map
}

set repair $::env(ECO_REPAIR)
if {$repair} {
  log_cmd remove_fillers
  set nets_before [net_pin_map $block]
  set cells_before [cell_map $block]

  # The global router follows every edit from here, so that nets made by hand get guides as well.
  log_cmd global_route -start_incremental
}

# Clock tap refit
# flow/clock_refit.tcl planned the taps' delay cells and side buffers on this database's extracted wires. The plan is
# applied before anything is timed, since OpenSTA does not survive edits of a clock network that it has timed
# already. The nets that it changes lose their extracted parasitics and are timed without wire until the route below:
# the estimator cannot take them here (a net estimated before the repair stops it with EST-0104), and the repair
# estimates only the nets that it changes itself. Those nets are the east stops' nets, the side buffers' nets and the
# short nets between delay cells, so the repair sees the east taps up to a feed's wire delay early. That makes the
# paths from the east to the west look worse for hold and better for setup than they are, where the refit itself
# gives them setup slack, and the paths from the west to the east the other way round, where it gives them hold
# slack.
set refit [expr {$repair && [env_var_exists_and_non_empty ECO_CLOCK_REFIT_PLAN]}]
if {$refit} {
  source [file dirname [info script]]/clock_refit_lib.tcl
  source $::env(ECO_CLOCK_REFIT_PLAN)
  lassign [refit_apply $::clock_refit_plan] removed sides added
  set refit_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] != [net_pins $net])} {
      lappend refit_nets $net
    }
  }
  sta::delays_invalid
  set trimmed [refit_trim $::clock_refit_plan $::env(ECO_CLOCK_REFIT_TOLERANCE)]
  utl::report "ECO: clock refit trim, $trimmed delay cells made faster"
  utl::report "ECO: clock refit removed $removed delay cells, added $sides side buffers and $added delay cells;\
    [llength $refit_nets] nets without extracted parasitics"
}

report_slack [expr {$refit ? "after the clock refit" : "before"}]

if {!$repair} {
  utl::report "ECO: repair skipped, every wire stays as routed"
} else {

  # Leaf buffer for the dpll leg's synchronizer
  # The two synchronizer flip-flops of the dpll leg hang on the 91 um net from the dpll_clk port buffer with the leg's
  # clock gate, and their clock pins see 79 ps of slew at TT against 60 (eco7). A buffer beside them drives only
  # their clock pins, so the long net ends on its input. The clock-tree stage holds every clock net (dont_touch), so
  # the port net is released while its pins move.
  if {[env_var_exists_and_non_empty ECO_CLOCK_LEAF_PINS]} {
    set source_net [[$block findITerm [lindex $::env(ECO_CLOCK_LEAF_PINS) 0]] getNet]
    $source_net setDoNotTouch 0
    set leaf_inst [insert_cell_before $block [[ord::get_db] findMaster $::env(ECO_CLOCK_LEAF_CELL)] eco_clock_leaf \
      eco_clock_leaf_net [lmap name $::env(ECO_CLOCK_LEAF_PINS) {$block findITerm $name}]]
    set leaf_net [$block findNet eco_clock_leaf_net]
    $leaf_net setSigType CLOCK
    $source_net setDoNotTouch 1
    $leaf_net setDoNotTouch 1
    set dbu [$block getDbUnitsPerMicron]
    lassign [$leaf_inst getLocation] x y
    utl::report [format "ECO: clock leaf buffer at (%.3f, %.3f) um for %d clock pins" [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [llength $::env(ECO_CLOCK_LEAF_PINS)]]
  }

  # Repair
  # Slew first, then setup, then hold, which must not undo the setup repair. Only the nets that a repair changes
  # are routed again below.
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

  # Hold endpoints left by the repair
  # repair_timing can give up on a few endpoints (RSZ-0064) whose drivers it cannot buffer. Those get a delay cell
  # in front of the endpoint itself, where the setup slack allows it.
  set hold_cell [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
  set hold_cells 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_CELL_SLACK)]
    if {[llength $ends] == 0} {
      break
    }
    foreach end $ends {
      set pin [$end pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set setup [sta::find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $setup] && [[lindex $setup 0] slack] < $::env(ECO_HOLD_CELL_SETUP) * 1e-12} {
        continue
      }
      insert_cell_before $block $hold_cell eco_hold_$hold_cells eco_hold_net_$hold_cells [list [sta::sta_to_db_pin $pin]]
      incr hold_cells
    }
  }
  utl::report "ECO: $hold_cells delay cells before hold endpoints"

  # Placement
  # Unchanged cells are locked, so that only new and resized cells move, and are placed again afterwards.
  set cells_after [cell_map $block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] == [dict get $cells_after $name]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets to route again
  # A net is routed again when its pins changed or one of its cells is new, resized or moved. The router keeps every
  # other wire.
  set cells_after [cell_map $block]
  set changed_nets [dict create]
  set new_cells 0
  set changed_cells 0
  set changes [open $::env(REPORTS_DIR)/7_eco_changes.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      if {[dict get $cells_before $name] == [dict get $cells_after $name]} {
        continue
      }
      puts $changes "changed $name [dict get $cells_before $name] [dict get $cells_after $name]"
      incr changed_cells
    } else {
      puts $changes "new $name [dict get $cells_after $name]"
      incr new_cells
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  set removed_cells 0
  dict for {name cell} $cells_before {
    if {[$block findInst $name] == "NULL"} {
      puts $changes "removed $name $cell"
      incr removed_cells
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [net_pins $net]} {
      dict set changed_nets $name $net
    }
  }
  dict for {name net} $changed_nets {
    puts $changes "net $name"
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $changes
  utl::report "ECO: $new_cells new cells, $changed_cells resized or moved, $removed_cells removed,\
    [dict size $changed_nets] nets changed"

  # Global routes of the changed nets
  # -allow_congestion keeps the router from ripping up routed nets that share a congested tile.
  log_cmd global_route -end_incremental -allow_congestion
  report_slack "after repair (changed nets on global routes)"
}

# Clock trunk rule
# The dclk trunk (the clock mux's output net, the root buffer's net, the stops' nets and the side buffers' nets) is
# routed at the minimum width with 0.072 um to its neighbours on M4 to M7, three times the minimum spacing on M4 and
# M5 and 2.25 times on M6 and M7; M2 and M3 keep the minimum, since the pins are reached there. On the flow's wires the
# east stops' nets end with 68 to 87 ps of slew at SS, and a buffer's fall delay exceeds its rise delay by more the
# slower its input, which shortens dclk's low phase at every register behind them (runs record 21). The wider spacing
# lowers the nets' coupling capacitance and so their slews. The extraction rules hold one wire width for each layer,
# so the rule keeps that width: a wider wire would be extracted with the minimum width's resistance and area
# capacitance. The rule is set after the global route: a net whose rule changes after its global route stops the
# incremental global router when it rips that route up (GRT-0229, an edge's usage below zero). The nets keep their
# guides, and the detailed router spaces them. ECO_CLOCK_TRUNK_NETS lists them as patterns of net names.
if {$repair && [env_var_exists_and_non_empty ECO_CLOCK_TRUNK_NETS]} {
  create_ndr -name clock_trunk \
    -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
    -spacing {M2 0.018 M3 0.018 M4 0.072 M5 0.072 M6 0.072 M7 0.072}
  set trunk_nets {}
  foreach net [$block getNets] {
    foreach pattern $::env(ECO_CLOCK_TRUNK_NETS) {
      if {[regexp "^(?:$pattern)\$" [$net getName]]} {
        lappend trunk_nets [$net getName]
        break
      }
    }
  }
  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
  }
  utl::report "ECO: clock trunk rule on [llength $trunk_nets] nets: [join [lsort $trunk_nets] {, }]"
  if {[llength $trunk_nets] < [llength $::env(ECO_CLOCK_TRUNK_NETS)]} {
    error "ECO: the clock trunk patterns $::env(ECO_CLOCK_TRUNK_NETS) match only [llength $trunk_nets] nets"
  }
}

# Detailed routing
# Routing only the changed nets among kept wires costs more memory than routing the whole block: the router builds
# every worker of the die in its first pass, and on full3 that pass grew to 32.6 GB at 20% of the die with 232 nets to
# route (runs record 09). So after a repair every signal wire is destroyed and the block is routed again from its
# guides, as the route stage routes it: the unchanged nets keep the guides of the global route, and the changed nets
# have the guides of the incremental global route above. Without a repair nothing is routed.
if {$repair} {
  set destroyed 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getTermCount] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::report "ECO: $destroyed wires destroyed, every signal net is routed again from its guides"
  if {[llength $unguided] > 0} {
    error "ECO: [llength $unguided] nets have no guides, first [lindex $unguided 0]"
  }
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [$net getTermCount] > 1} {
    lappend unrouted $net
  }
}
utl::report "ECO: [llength $unrouted] nets to route"

if {[llength $unrouted] > 0} {
  # The route stage's arguments (scripts/detail_route.tcl of the flow)
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args [concat $route_args $::env(DETAILED_ROUTE_ARGS)]
  } else {
    lappend route_args -drc_report_iter_step 5
  }

  # DRT-1231 (a pin without access point) can stop the router on a net that was not changed, next to one that was.
  # That net's wire is destroyed too, and the router runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt >= 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set pin [string map {\\ {}} $pin]
      set iterm [$block findITerm $pin]
      set net [expr {$iterm == "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net != "NULL" && [$net getWire] != "NULL"} {
        utl::report "ECO: routing again net [$net getName], whose pin $pin had no access point"
        odb::dbWire_destroy [$net getWire]
        lappend unrouted $net
      }
    }
  }
  utl::report "ECO: [drt::detailed_route_num_drvs] routing violations after detailed routing"

  # Antenna repair after routing, as in the route stage (scripts/detail_route.tcl of the flow)
  if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 0
    if {[repair_antennas]} {
      log_cmd detailed_route {*}$route_args
      incr antenna_rounds
    }
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      log_cmd detailed_route {*}$route_args
      incr antenna_rounds
    }
    utl::report "ECO: $antenna_rounds antenna repair rounds, [drt::detailed_route_num_drvs] routing violations"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [$net getTermCount] > 1} {
    incr open
  }
}
utl::report "ECO: [llength [lsort -unique $unrouted]] nets routed again, $open nets without wires"
if {$open > 0} {
  error "ECO: $open nets have no wires"
}

# Fill and supplies
if {$repair} {
  log_cmd filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# The final report extracts the wires after it has written the database. Extraction here would rewrite every
# wire's encoding first, and the GDS stream then loses short M2 segments.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set status [read [set file [open /proc/self/status]]]
close $file
regexp {VmHWM:\s+(\d+)} $status -> peak
utl::report [format "ECO: %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $eco_start) / 60.0}] \
  [expr {$peak / 1048576.0}]]
