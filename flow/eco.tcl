# Timing ECO on the routed database of fujara_sfn
set reports $::env(OUT)/reports

source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/flow.sdc
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/report.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Copy each net's wire before extraction, which rewrites the wires in place
# and drops the router's patches. The nets that the repair leaves alone get
# their copies back before routing.
set saved_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set saved_wires [$net getName] $copy
  }
}

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/objects/5_3_before.spef
read_spef -corner slow $::env(OUT)/objects/5_3_before.spef
read_spef -corner fast $::env(OUT)/objects/5_3_before.spef
report_stage $reports/5_3_before
puts [exec cat $reports/5_3_before.timing.txt]

# Note each net's pins, so that the nets that the repair changes lose their wires
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set cells_before [llength [$block getInsts]]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Leave the lane outputs to the sign-off timing, as in the routing stage
set_false_path -to [get_ports {lane_data[*] lane_frame}]

# Repair slew, then hold with the memories' own margin, keeping setup
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
set_clock_uncertainty -hold [expr {8 + $::env(MEMORY_HOLD_MARGIN_PS)}] \
  [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_2048x39"] -filter "lib_pin_name == clk"]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) -verbose

# Delay what the repair left, such as an asynchronous clear that arrives
# ahead of its clock, by a hold cell at the endpoint
set count 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  insert_buffer -net [get_name $net] -load_pins $pin -buffer_cell $::env(ECO_DELAY_CELL) \
    -buffer_name eco_hold_$count -net_name eco_hold_${count}_net
  incr count
}
puts "eco: $count delay cells at endpoints that the repair left"
set_dont_use $::env(HOLD_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp -verbose

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Find the nets that the repair changed: new nets, nets whose pins changed,
# and the nets of every new, resized or moved cell
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]
      || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set changed [[$term getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $before $name] || [dict get $before $name] ne [net_pins $net])} {
    dict set changed $name 1
  }
}

# Take the wires off the changed nets and give every other net its copy back
set rerouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $changed $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  } elseif {[dict exists $saved_wires $name]} {
    [dict get $saved_wires $name] attach $net
    dict unset saved_wires $name
    incr kept
  }
}

# Drop the copies of the changed nets and of the nets that the repair removed
dict for {name copy} $saved_wires {
  odb::dbWire_destroy $copy
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $rerouted nets to route, $kept nets keep their wires"
global_route -end_incremental
write_db $::env(OUT)/objects/5_3_global.odb

# Route the changed nets in detail. The router reads the kept wires as routed
# and leaves them alone in its first three passes, but its first pass still
# checks the whole block.
puts "eco: detailed route"
detailed_route -output_drc $reports/5_eco.drc.rpt -verbose 1
set violations 0
if {[file exists $reports/5_eco.drc.rpt]} {
  set report [open $reports/5_eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set summary [open $reports/5_eco.summary.txt w]
puts $summary "router_violations $violations"
close $summary
puts "eco: $violations violations after detailed route"
write_db $::env(OUT)/objects/5_3_detail.odb

# Report timing on extracted parasitics, read at each corner, against the
# flow's constraints: the memories' repair margin is taken off again
unset_clock_uncertainty -hold \
  [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_2048x39"] -filter "lib_pin_name == clk"]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/objects/5_eco.spef
read_spef -corner slow $::env(OUT)/objects/5_eco.spef
read_spef -corner fast $::env(OUT)/objects/5_eco.spef
report_stage $reports/5_eco
puts [exec cat $reports/5_eco.timing.txt]

# Publish the database once its reports are written
file copy -force $::env(OUT)/objects/5_3_detail.odb $::env(OUT)/5_eco.odb
