# Timing repair after the clock trees of fujara_sfn
source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/objects/4_3_scan.odb
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]
set reports $::env(OUT)/reports

# Read the lane cluster that the cluster step found
package require json
set channel [open $::env(OUT)/objects/4_1_cluster.json]
set cluster [::json::json2dict [read $channel]]
close $channel
set cluster_flops [dict get $cluster lane_flops]
set output_buffers [dict get $cluster output_buffers]
set lane_ports {lane_data[0] lane_data[1] fwd_clk lane_frame}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Constrain the ports against the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement

# Repair setup and hold at both corners
set lane_masters {}
foreach name $cluster_flops {
  dict set lane_masters $name [master_of [$block findInst $name]]
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose

# Repair hold at the memories with a margin of their own. Their input wires
# are long, and in route-2 they lost about 20 ps of hold slack between global
# and detailed routing; the rest of the design keeps the small general margin.
set_clock_uncertainty -hold [expr {8 + $::env(MEMORY_HOLD_MARGIN_PS)}] \
  [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_2048x39"] -filter "lib_pin_name == clk"]

# Free the kit's hold delay cells for hold repair only
unset_dont_use $::env(HOLD_CELLS)
for {set pass 0} {$pass < $::env(HOLD_PASSES)} {incr pass} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
}
set_dont_use $::env(HOLD_CELLS)
puts "cts: [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold}]] hold buffers"

# Give the lane flip-flops back their own cells. The repair may resize them,
# since a dont_touch flip-flop stops hold repair on its scan input.
dict for {name master} $lane_masters {
  if {[master_of [$block findInst $name]] ne $master} {
    puts "cts: $name back from [master_of [$block findInst $name]] to $master"
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}
detailed_placement
check_placement -verbose
global_connect
write_db $::env(OUT)/objects/4_4_repaired.odb

# Report timing per clock
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_stage $reports/4_cts

# Report core_clk insertion and skew over flip-flops and memories, each
# register at the mean of its early and late arrival
set figures [open $reports/4_cts.clock.txt w]
puts $figures [format "%-10s %-6s %-10s %7s %8s %8s %8s" clock corner sinks count min_ps max_ps skew_ps]
set latencies [dict get [::clock_arrival::latencies] core_clk]
foreach corner {slow fast} {
  foreach group {flops memories all} {
    set times {}
    dict for {pin corners} $latencies {
      set memory [string match fakeram* [[[$pin instance] cell] name]]
      if {($group eq "flops" && $memory) || ($group eq "memories" && !$memory)} {
        continue
      }
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $figures [format "%-10s %-6s %-10s %7d %8.1f %8.1f %8.1f" core_clk $corner $group [llength $times] $low $high [expr {$high - $low}]]
  }
}

# Report fwd_clk at its pin and each lane's skew to it. With both corners
# loaded the forwarded clock's latency mixes them, so time the divider's
# output as data instead: fwd_clk after the falling core_clk edge, each lane
# after the rising edge that launches it.
set period [get_property [get_clocks core_clk] period]
puts $figures ""
puts $figures [format "%-14s %-6s %12s %12s %9s" port corner arrival_ps fwd_clk_ps skew_ps]
foreach corner {slow fast} {
  set path_end [lindex [find_timing_paths -through [get_pins [lindex $output_buffers 2]/Y] \
    -unconstrained -path_delay max -corner $corner] 0]
  set forwarded [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $period / 2}]
  puts $figures [format "%-14s %-6s %12.1f" fwd_clk $corner $forwarded]
  foreach port $lane_ports output $output_buffers {
    if {$port eq "fwd_clk"} {
      continue
    }
    set path_end [lindex [find_timing_paths -through [get_pins $output/Y] -path_delay max -corner $corner] 0]
    set arrival [expr {fmod([sta::time_sta_ui [$path_end data_arrival_time]], $period)}]
    puts $figures [format "%-14s %-6s %12.1f %12.1f %9.1f" $port $corner $arrival $forwarded \
      [expr {$arrival - $forwarded}]]
  }
}
close $figures
puts [exec cat $reports/4_cts.clock.txt]

# Save a picture of the tree over the placement
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/Physical/* false} \
  [file normalize $reports/4_cts.png]

# Publish the database once its reports are written
file copy -force $::env(OUT)/objects/4_4_repaired.odb $::env(OUT)/4_cts.odb
