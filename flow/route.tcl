# Routing of fujara_sfn
set reports $::env(OUT)/reports

# Detailed routing runs in a session of its own, with the global routes read
# back from the database and no timing views loaded, because the router
# alone needs over 35 GB at this size.
if {$::env(ROUTE_STEP) eq "global"} {
  source $::env(FLOW_DIR)/load.tcl
  read_db $::env(OUT)/4_cts.odb
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_DIR)/flow.sdc
  source $::env(FLOW_DIR)/rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(FLOW_DIR)/report.tcl

  # Route signals on M2 to M7 and clocks on M6 and M7, whose resistance the
  # tree stage assumed; M8 and M9 carry the supplies only
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_LAYER_ADJUSTMENT)

  # Route globally, and stop on any overflow with the congestion report kept
  puts "route: global route"
  if {[catch {global_route -congestion_report_file $reports/5_global.congestion.rpt -verbose} message]} {
    write_db $::env(OUT)/objects/5_1_global_overflow.odb
    error "route: global route left overflow ($message), see $reports/5_global.congestion.rpt"
  }

  # Leave the lane outputs out of the repair. With both corners loaded the
  # forwarded clock's latency mixes them, so the session sees hold and setup
  # misses on the lanes that a single corner does not have; the sign-off
  # timing and the lane report judge the lanes one corner at a time.
  set_false_path -to [get_ports {lane_data[*] lane_frame}]

  # Repair setup and hold on the global routes, then route the changed nets again
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose

  # Repair hold at the memories with a margin of their own. Their input wires
  # are long, and in route-2 they lost about 20 ps of hold slack between global
  # and detailed routing; the rest of the design keeps the small general margin.
  set_clock_uncertainty -hold [expr {8 + $::env(MEMORY_HOLD_MARGIN_PS)}] \
    [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_2048x39"] -filter "lib_pin_name == clk"]
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
  set_dont_use $::env(HOLD_CELLS)
  detailed_placement
  check_placement -verbose
  global_connect
  if {[catch {global_route -end_incremental -congestion_report_file $reports/5_global.repaired.congestion.rpt} message]} {
    write_db $::env(OUT)/objects/5_1_global_overflow.odb
    error "route: rerouting the repaired nets left overflow ($message)"
  }

  # Report timing on the global routes
  estimate_parasitics -global_routing
  report_stage $reports/5_global
  puts [exec cat $reports/5_global.timing.txt]

  # Repair antennas on the global routes
  set antenna_nets [check_antennas -report_file $reports/5_global.antenna.txt]
  puts "route: $antenna_nets nets break an antenna rule after global route"
  if {$antenna_nets > 0} {
    repair_antennas -iterations $::env(ANTENNA_ITERATIONS)
    check_placement -verbose
  }

  write_db $::env(OUT)/objects/5_1_global.odb
  exit
}

# Route in detail
read_db $::env(OUT)/objects/5_1_global.odb
if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}
puts "route: detailed route"
detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1

# Repair antennas that the detailed wires break, and route again
for {set round 1} {$round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
  set antenna_nets [check_antennas -report_file $reports/5_route.antenna.txt]
  puts "route: $antenna_nets nets break an antenna rule after detailed route"
  if {$antenna_nets == 0 || ![repair_antennas]} {
    break
  }
  detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1
}

# Count the router's remaining violations
set violations 0
if {[file exists $reports/5_route.drc.rpt]} {
  set report [open $reports/5_route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set summary [open $reports/5_route.summary.txt w]
puts $summary "router_violations $violations"
puts $summary "antenna_nets $antenna_nets"
close $summary
puts "route: $violations violations after detailed route"

# Save the routed database before extraction, which drops the router's patches
write_db $::env(OUT)/objects/5_2_detail.odb

# Report timing on extracted parasitics, read at each corner
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/flow.sdc
source $::env(FLOW_DIR)/report.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/objects/5_route.spef
read_spef -corner slow $::env(OUT)/objects/5_route.spef
read_spef -corner fast $::env(OUT)/objects/5_route.spef
report_stage $reports/5_route
puts [exec cat $reports/5_route.timing.txt]

# Report each lane's skew to fwd_clk at the pins. With both corners loaded
# the forwarded clock's latency mixes them, so time the divider's output as
# data instead: fwd_clk after the falling core_clk edge, each lane after the
# rising edge that launches it.
set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]
set figures [open $reports/5_route.lanes.txt w]
puts $figures [format "%-14s %-6s %12s %12s %9s" port corner arrival_ps fwd_clk_ps skew_ps]
foreach corner {slow fast} {
  foreach port {fwd_clk lane_data[0] lane_data[1] lane_frame} {
    foreach term [[[$block findBTerm $port] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set output "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
    set path_end [lindex [find_timing_paths -through [get_pins $output] -unconstrained \
      -path_delay max -corner $corner] 0]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    if {$port eq "fwd_clk"} {
      set forwarded [expr {$arrival - $period / 2}]
      puts $figures [format "%-14s %-6s %12.1f" $port $corner $forwarded]
    } else {
      set arrival [expr {fmod($arrival, $period)}]
      puts $figures [format "%-14s %-6s %12.1f %12.1f %9.1f" $port $corner $arrival $forwarded \
        [expr {$arrival - $forwarded}]]
    }
  }
}
close $figures
puts [exec cat $reports/5_route.lanes.txt]

# Save a picture of the routed block
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  [file normalize $reports/5_route.png]

# Publish the database once its reports are written
file copy -force $::env(OUT)/objects/5_2_detail.odb $::env(OUT)/5_route.odb
