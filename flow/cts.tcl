# Lane cluster of fujara_sfn
source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/3_scan.odb
read_sdc $::env(FLOW_DIR)/flow.sdc
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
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

# Follow a net back through buffers to the port that drives it
proc clock_source_net {net} {
  for {set step 0} {$step < 32} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName]]
    }
    set cell [net_driver $net]
    if {$cell eq "NULL" || ![regexp {^(BUF|HB)} [master_of $cell]]} {
      return [list ""]
    }
    set net [input_net $cell]
  }
  return [list ""]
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

# Give the cluster's flip-flops, inverters and output buffers the fastest
# threshold, which shortens fwd_clk's path from the divider to its pin
foreach name $inverters {
  replace_cell [get_cells $name] $::env(LANE_INVERTER)
}
foreach name [concat $cluster_flops $inverters $output_buffers] {
  set inst [$block findInst $name]
  regsub {_[A-Z]+$} [master_of $inst] "_$::env(LANE_CLUSTER_VT)" master
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

# Delay fwd_clk by a fixed buffer where the setting names one. The
# divider's own path is slower than the lanes' by about the designed margin,
# so the layout needs none.
set delay_cells {}
if {$::env(FWD_CLK_DELAY_BUFFER) ne ""} {
  set fwd_inverter [$block findInst [lindex $inverters 2]]
  set fwd_net [[$fwd_inverter findITerm Y] getNet]
  unset_dont_touch [get_nets [$fwd_net getName]]
  insert_buffer -net [$fwd_net getName] -buffer_cell $::env(FWD_CLK_DELAY_BUFFER) -buffer_name fwd_clk_delay
  set fwd_output [$block findInst [lindex $output_buffers 2]]
  lappend delay_cells [net_driver [input_net $fwd_output]]
  puts "cts: fwd_clk delayed by [[lindex $delay_cells 0] getName] ([master_of [lindex $delay_cells 0]])"
}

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
foreach delay_buffer $delay_cells {
  place_at $delay_buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMin] + 2 * $row_height}]
  lappend cluster [$delay_buffer getName]
}
set toggle [net_driver [[$divider findITerm D] getNet]]
place_at $toggle [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMin] + 4 * $row_height}]
lappend cluster [$toggle getName]
detailed_placement
foreach name $cluster {
  [$block findInst $name] setPlacementStatus FIRM
}

# Tie the delay buffer to the supplies while it can still be edited
global_connect

# Keep the resizer off the cluster's output path
set kept [concat $output_buffers $inverters [lmap cell $delay_cells {$cell getName}]]
set_dont_touch [get_cells $kept]
foreach name $kept {
  set_dont_touch [get_nets [[[[$block findInst $name] findITerm Y] getNet] getName]]
}

# Move a reset synchronizer that lies far from its reset pin nearer to it,
# along the reset's route, so that the reset's wire fits in the half period
# that its budget leaves. The synchronizer's loads are then farther, and its
# output keeps the other half.
set moved_resets {}
foreach port {core_rst_n mi_rst_n presetn} {
  set pin [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set row [expr {[$core yMax] - 2 * $row_height}]
  foreach inst [$block getInsts] {
    if {![string match DFFASRHQN* [master_of $inst]]} {
      continue
    }
    set term [$inst findITerm SETN]
    if {[$term getNet] eq "NULL" || [lindex [clock_source_net [$term getNet]] 0] ne $port} {
      set term [$inst findITerm RESETN]
    }
    if {[$term getNet] eq "NULL" || [lindex [clock_source_net [$term getNet]] 0] ne $port} {
      continue
    }
    lassign [$inst getLocation] x y
    set down [expr {$row - $y}]
    set distance [expr {(abs($x - $pin_x) + $down) / double($dbu)}]
    set reach [expr {$::env(RESET_SYNC_REACH_UM) * $dbu}]
    if {$distance * $dbu > $reach} {
      if {$reach <= $down} {
        set target [list $pin_x [expr {$row - $reach}]]
      } else {
        set side [expr {$x < $pin_x ? -1 : 1}]
        set target [list [expr {$pin_x + $side * ($reach - $down)}] $y]
      }
      puts [format "cts: %s moved %.0f um nearer %s" [$inst getName] [expr {$distance - $::env(RESET_SYNC_REACH_UM)}] $port]
      place_at $inst {*}$target
      dict set moved_resets $port 1
    }
  }
}

# Take out the buffers that the placement put along the old reset routes,
# all but the port's own input buffer, so that the repair below buffers the
# new routes
set reset_buffers {}
foreach port [dict keys $moved_resets] {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|HB)} [master_of $inst]]} {
        if {![string match input* [$inst getName]]} {
          lappend reset_buffers [$inst getName]
        }
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
if {[llength $reset_buffers]} {
  puts "cts: removing [llength $reset_buffers] buffers from the moved reset routes"
  remove_buffers {*}$reset_buffers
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

# Hand the cluster's flip-flops to the tree builder
set cluster_file [open $::env(OUT)/objects/4_1_cluster.json w]
proc json_names {names} {
  return "\[[join [lmap name $names {format {"%s"} [string map {\\ \\\\} $name]}] {, }]\]"
}
puts $cluster_file "\{\"lane_flops\": [json_names $cluster_flops], \"output_buffers\": [json_names $output_buffers]\}"
close $cluster_file
write_db $::env(OUT)/objects/4_1_cluster.odb
