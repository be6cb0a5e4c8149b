# Clock tree of fujara_sfn
source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/3_scan.odb
read_sdc $::env(FLOW_DIR)/flow.sdc
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on the layer that carries the tree, not at the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(OUT)/reports

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
      return [$term getNet]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Walk back from a net through buffers, collecting them
proc skip_buffers {net buffers_name} {
  upvar $buffers_name buffers
  set cell [net_driver $net]
  while {$cell ne "NULL" && [string match BUF* [master_of $cell]]} {
    lappend buffers [$cell getName]
    set cell [net_driver [input_net $cell]]
  }
  return $cell
}

# Find the lane cluster from the south pins: each pin's output buffer,
# inverter and flip-flop, with the divider behind fwd_clk
puts "cts: finding the lane cluster"
set lane_ports {lane_data[0] lane_data[1] fwd_clk lane_frame}
set output_buffers {}
set inverters {}
set cluster_flops {}
set stray_buffers {}
foreach port $lane_ports {
  set output_buffer [net_driver [[$block findBTerm $port] getNet]]
  set inverter [skip_buffers [input_net $output_buffer] stray_buffers]
  if {$inverter eq "NULL" || ![string match INV* [master_of $inverter]]} {
    error "cts: no inverter between the flip-flop and the output buffer of $port"
  }
  set flop [skip_buffers [input_net $inverter] stray_buffers]
  if {$flop eq "NULL" || ![regexp {^(SDF|DFF)} [master_of $flop]]} {
    error "cts: $port is not driven by a flip-flop"
  }
  lappend output_buffers [$output_buffer getName]
  lappend inverters [$inverter getName]
  lappend cluster_flops [$flop getName]
  puts "cts: $port from [$flop getName] through [$inverter getName] and [$output_buffer getName]"
}
set divider [$block findInst [lindex $cluster_flops 2]]
if {![string match DFFL* [master_of $divider]]} {
  error "cts: fwd_clk is not driven by a falling-edge flip-flop"
}

# Remove the placer's buffers between the cluster's cells, which sit
# together at the pins once moved
if {[llength $stray_buffers]} {
  puts "cts: removing [llength $stray_buffers] buffers inside the lane cluster"
  remove_buffers {*}$stray_buffers
}

# Make the cluster's inverters low-Vt like its flip-flops and buffers
foreach name $inverters {
  replace_cell [get_cells $name] $::env(LANE_INVERTER)
}

# Delay fwd_clk by one fixed buffer, so that the clock reaches its pin later
# than the data by at least the 5% derate of the unshared paths
set fwd_inverter [$block findInst [lindex $inverters 2]]
set fwd_net [[$fwd_inverter findITerm Y] getNet]
unset_dont_touch [get_nets [$fwd_net getName]]
insert_buffer -net [$fwd_net getName] -buffer_cell $::env(FWD_CLK_DELAY_BUFFER) -buffer_name fwd_clk_delay
set fwd_output [$block findInst [lindex $output_buffers 2]]
set delay_buffer [net_driver [input_net $fwd_output]]
puts "cts: fwd_clk delayed by [$delay_buffer getName] ([master_of $delay_buffer])"

# Move the cluster to the south pins: output buffers in the first row,
# inverters and the delay buffer above, then the flip-flops
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc place_at {inst x y} {
  global core site_width
  set master [$inst getMaster]
  set left [expr {$x - [$master getWidth] / 2}]
  set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
  $inst setLocation $left $y
  $inst setPlacementStatus PLACED
}

set cluster {}
foreach port $lane_ports output $output_buffers inverter $inverters flop $cluster_flops {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  place_at [$block findInst $output] $x [$core yMin]
  place_at [$block findInst $inverter] $x [expr {[$core yMin] + $row_height}]
  place_at [$block findInst $flop] $x [expr {[$core yMin] + 3 * $row_height}]
  lappend cluster $output $inverter $flop
}
set pin [[$block findBTerm fwd_clk] getBBox]
place_at $delay_buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMin] + 2 * $row_height}]
set toggle [net_driver [[$divider findITerm D] getNet]]
place_at $toggle [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMin] + 4 * $row_height}]
lappend cluster [$delay_buffer getName] [$toggle getName]
detailed_placement
foreach name $cluster {
  [$block findInst $name] setPlacementStatus FIRM
}

# Tie the delay buffer to the supplies while it can still be edited
global_connect

# Keep the resizer off the cluster's output path
set kept [concat $output_buffers $inverters [list [$delay_buffer getName]]]
set_dont_touch [get_cells $kept]
foreach name $kept {
  set_dont_touch [get_nets [[[[$block findInst $name] findITerm Y] getNet] getName]]
}

# Repair the nets that the move stretched, keeping the resizer off the
# clock nets, which the tree builder buffers below
set clock_nets [list]
foreach port {core_clk mi_clk pclk} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [master_of $inst]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
foreach net $clock_nets {
  $net setDoNotTouch 0
}
detailed_placement

# Take the memories off the clock, so that the tree builder does not give
# them a tree of their own ahead of the flip-flops
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend memories $inst
  }
}
puts "cts: [llength $memories] memory clock pins disconnected"

# Build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -tree_buf $::env(CTS_TREE_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE_UM) \
  -sink_clustering_enable -repair_clock_nets
write_db $::env(OUT)/objects/4_0_tree_built.odb

# Follow a clock net back to its port, noting a clock gate on the way
proc clock_source {net} {
  set gated 0
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set cell [net_driver $net]
    if {$cell eq "NULL"} {
      return [list "" $gated]
    }
    if {[string match ICG* [master_of $cell]]} {
      set gated 1
    }
    set net [input_net $cell]
  }
  return [list "" $gated]
}

# Collect the nets of the core_clk tree that drive other buffers, walking
# down from the port and stopping at clock gates; the tree builder's dummy
# loads have no output net
proc tree_taps {} {
  global block
  set taps {}
  set nets [list [[$block findBTerm core_clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffers {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match BUF* [master_of [$term getInst]]]} {
        lappend buffers [$term getInst]
      }
    }
    set driver [net_driver $net]
    if {[llength $buffers] && $driver ne "NULL"} {
      lappend taps $net
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $taps
}

# Arrival of a clock at a pin at the slow corner, mean of early and late, in ps
proc slow_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals core_clk slow]} {
    return ""
  }
  return [expr {[dict get $arrivals core_clk slow] * 1e12}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Route of a branch: along the tap's column to the target's height, then
# along the row edge or the strip. Wires may cross the macros; repeaters that
# land on one are moved to the nearest pin channel by the legalizer.
proc branch_route {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
}

proc route_length {route} {
  set length 0
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# Build a branch from a tap net to a clock pin of the cell that it feeds,
# with a repeater at every step along its route; an earlier branch of the
# same name is removed first
proc build_branch {name tap from cell pin} {
  global block dbu branch_cells
  if {[dict exists $branch_cells $name]} {
    foreach {inst net} [dict get $branch_cells $name] {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set master [[ord::get_db] findMaster $::env(BRANCH_BUFFER)]
  set step [expr {$::env(BRANCH_REPEATER_DISTANCE_UM) * $dbu}]
  set route [branch_route $from [center_of $cell]]
  set net $tap
  set cells {}
  set walked 0
  set next $step
  set total [route_length $route]
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $walked + $length && $next < $total - $step / 2} {
      set fraction [expr {double($next - $walked) / $length}]
      set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
      set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
      set index [expr {[llength $cells] / 2}]
      set repeater [odb::dbInst_create $block $master ${name}_repeater_$index]
      set output [odb::dbNet_create $block ${name}_branch_$index]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      $repeater setLocation [expr {$x - [$master getWidth] / 2}] $y
      $repeater setPlacementStatus PLACED
      lappend cells $repeater $output
      set net $output
      set next [expr {$next + $step}]
    }
    set walked [expr {$walked + $length}]
  }
  set input [$cell findITerm $pin]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  dict set branch_cells $name $cells
}

# Give a group of clock pins its own buffer beside them
proc end_buffer {name pins} {
  global block
  set master [[ord::get_db] findMaster $::env(BRANCH_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  # Name the net apart from its buffer, since a SPEF or Verilog reader
  # confuses a net with a cell of the same name
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    $pin disconnect
    $pin connect $net
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Pair the memories that face each other across a pin channel; their clock
# pins lie together at the row's outer edge
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set memory_pins {}
foreach memory $memories {
  set box [[$memory findITerm clk] getBBox]
  lappend memory_pins [list [expr {[$box yMin] > $middle_y}] [expr {([$box xMin] + [$box xMax]) / 2}] $memory]
}
set groups {}
set group {}
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $memory_pins]] {
  lassign $entry row x memory
  if {[llength $group] == 1 && [lindex $group 0 0] == $row && $x - [lindex $group 0 1] < 30 * $dbu} {
    lappend groups [concat $group [list $entry]]
    set group {}
    continue
  }
  if {[llength $group]} {
    lappend groups $group
  }
  set group [list $entry]
}
if {[llength $group]} {
  lappend groups $group
}

# Give each pair, and the lane cluster, an end buffer beside its clock pins.
# A branch is: its name, the cell that it feeds, that cell's clock input, the
# register pins that it reaches, its target and the delay from the input to
# those pins.
set branch_cells {}
set branches {}
set index 0
foreach group $groups {
  set pins {}
  set names {}
  foreach entry $group {
    set memory [lindex $entry 2]
    lappend pins [$memory findITerm clk]
    lappend names "[$memory getName]/clk"
  }
  lappend branches [list memory_clock_$index [end_buffer memory_clock_$index $pins] A $names mean \
    $::env(BRANCH_END_DELAY_PS)]
  incr index
}
set lane_pins {}
set lane_names {}
foreach name $cluster_flops {
  lappend lane_pins [[$block findInst $name] findITerm CLK]
  if {$name ne [$divider getName]} {
    lappend lane_names "$name/CLK"
  }
}
lappend branches [list lane_clock [end_buffer lane_clock $lane_pins] A $lane_names lanes \
  $::env(BRANCH_END_DELAY_PS)]

# Measure the tree: each flip-flop's arrival, grouped by the clock gate or
# the leaf buffer that clocks it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set latencies {}
set groups_of_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [master_of $inst]] || [lsearch -exact $cluster_flops [$inst getName]] >= 0} {
    continue
  }
  set arrival [slow_arrival "[$inst getName]/CLK"]
  if {$arrival eq ""} {
    continue
  }
  lappend latencies $arrival
  set net [[$inst findITerm CLK] getNet]
  set owner [net_driver $net]
  while {$owner ne "NULL" && [string match BUF* [master_of $owner]] && [clock_source $net] ne {core_clk 0}} {
    set net [input_net $owner]
    set owner [net_driver $net]
  }
  if {$owner eq "NULL"} {
    continue
  }
  dict lappend groups_of_flops [$owner getName] [list "[$inst getName]/CLK" $arrival]
}
if {![llength $latencies]} {
  error "cts: no propagated core_clk arrival at the flip-flops"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set targets [dict create mean $mean lanes [expr {$mean - $::env(LANE_CLOCK_ADVANCE_PS)}]]
puts [format "cts: flip-flops arrive from %.1f to %.1f ps, %.1f ps on average" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]

# Re-feed the clock gates and leaf buffers whose flip-flops arrive far from
# the mean
dict for {name flops} $groups_of_flops {
  set cell [$block findInst $name]
  set total 0.0
  set names {}
  foreach flop $flops {
    lassign $flop pin arrival
    set total [expr {$total + $arrival}]
    lappend names $pin
  }
  set average [expr {$total / [llength $flops]}]
  if {abs($average - $mean) <= $::env(BRANCH_SELECT_PS)} {
    continue
  }
  set input [expr {[string match ICG* [master_of $cell]] ? "CLK" : "A"}]
  set start [slow_arrival "$name/$input"]
  lappend branches [list clock_branch_[llength $branches] $cell $input $names mean [expr {$average - $start}]]
}
puts "cts: [llength $branches] branches for memory pairs, the lane cluster, clock gates and leaves"

set taps {}
foreach net [tree_taps] {
  set arrival [slow_arrival "[[net_driver $net] getName]/Y"]
  if {$arrival ne ""} {
    lappend taps [list $net $arrival [center_of [net_driver $net]]]
  }
}

# Feed each branch from the tap whose arrival, plus the branch's estimated
# delay, best meets its target; then measure, correct the aim and rebuild
set picoseconds_per_um $::env(BRANCH_DELAY_PS_PER_UM)
set aims {}
set errors {}
for {set round 0} {$round <= $::env(BRANCH_ROUNDS)} {incr round} {
  if {$round > 0} {
    foreach branch $branches {
      lassign $branch name cell pin names kind end_delay
      if {![dict exists $aims $name]} {
        dict set aims $name [dict get $targets $kind]
      } elseif {abs([dict get $errors $name]) <= $::env(BRANCH_TOLERANCE_PS)} {
        continue
      } else {
        dict set aims $name [expr {[dict get $aims $name] - 0.7 * [dict get $errors $name]}]
      }
      set aim [dict get $aims $name]
      set best ""
      set best_error 0
      foreach tap $taps {
        lassign $tap net arrival location
        if {[net_driver $net] eq $cell} {
          continue
        }
        set length [route_length [branch_route $location [center_of $cell]]]
        set estimate [expr {$arrival + $length / double($dbu) * $picoseconds_per_um + $end_delay}]
        set error [expr {abs($estimate - $aim)}]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_location $location
          set best_error $error
        }
      }
      build_branch $name $best $best_location $cell $pin
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  # Measure every branch, the first time as the tree builder left it
  set worst 0
  foreach branch $branches {
    lassign $branch name cell pin names kind end_delay
    set total 0.0
    set count 0
    foreach register_pin $names {
      set arrival [slow_arrival $register_pin]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    set error [expr {$count ? $total / $count - [dict get $targets $kind] : 0}]
    dict set errors $name $error
    set worst [expr {max($worst, abs($error))}]
  }
  puts [format "cts: branch round %d, worst %.1f ps off target" $round $worst]
  if {$round > 0 && $worst <= $::env(BRANCH_TOLERANCE_PS)} {
    break
  }
}
foreach branch $branches {
  lassign $branch name cell pin names kind end_delay
  puts [format "cts: %s to %s, %+.1f ps off target" $name [$cell getName] [dict get $errors $name]]
}
detailed_placement
write_db $::env(OUT)/objects/4_1_tree.odb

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
for {set pass 0} {$pass < $::env(HOLD_PASSES)} {incr pass} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
}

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
write_db $::env(OUT)/objects/4_2_repaired.odb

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
file copy -force $::env(OUT)/objects/4_2_repaired.odb $::env(OUT)/4_cts.odb
