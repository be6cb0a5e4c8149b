# Lane skew at one corner

# Read the run settings
foreach name {CORNER DB SPEF SDC OUTPUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "lane_skew: environment variable $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "lane_skew: unknown corner '$corner', expected SS or FF"
}
foreach name {DB SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "lane_skew: $name file $::env($name) cannot be read"
  }
}
set output $::env(OUTPUT)
set work_dir [file dirname [file normalize $output]]
file mkdir $work_dir
file delete -force $output
puts "lane_skew: corner $corner, database $::env(DB)"

# Time the layout at this corner
set script_name lane_skew
source [file join [file dirname [info script]] corner_timing.tcl]

# Tags of the latest paths at a pin, each parsed into its fields. A tag of
# another form stops the run, because its arrival would otherwise be left out.
proc arrival_tags {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set tag [[$paths next] tag]
      set fields [tag_fields $tag]
      if {$fields eq ""} {
        $paths finish
        error "lane_skew: cannot parse the path tag '$tag' at [get_full_name $pin]"
      }
      lappend found $fields
    }
    $paths finish
  }
  return $found
}

# Find the register that launches a port, and check its active edge
proc launch_pin {port edge} {
  set starts [get_fanin -to [get_ports $port] -flat -startpoints_only]
  if {[llength $starts] != 1} {
    set names [lmap start $starts {get_full_name $start}]
    error "lane_skew: $port has [llength $starts] startpoints ($names), expected one register"
  }
  set pin [lindex $starts 0]
  set vertex [lindex [$pin vertices] 0]
  set active {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set arc_edge [$edges next]
    if {[$arc_edge role] eq "Reg Clk to Q"} {
      foreach arc [$arc_edge timing_arcs] {
        lappend active [$arc from_edge_name]
      }
    }
  }
  $edges finish
  set active [lsort -unique $active]
  if {$active ne $edge} {
    error "lane_skew: $port starts at [get_full_name $pin], whose active edge is '$active', expected $edge"
  }
  return $pin
}

# Check that only core_clk's rising edge launches the lanes
foreach port $lane_ports {
  foreach fields [arrival_tags [sta::get_port_pin [get_ports $port]]] {
    lassign $fields transition side clock edge kind
    if {$clock ne "core_clk" || $edge ne "rise" || $kind ne "data"} {
      error "lane_skew: $port is reached by $kind of $clock ($edge edge), expected data of core_clk (rise edge)"
    }
  }
}

# Check that fwd_clk at its pin is only its own propagated clock
foreach fields [arrival_tags [sta::get_port_pin [get_ports fwd_clk]]] {
  lassign $fields transition side clock edge kind
  if {$clock ne "fwd_clk" || $edge ne $transition || $kind ne "clock"} {
    error "lane_skew: fwd_clk ($transition) is reached by $kind of $clock ($edge edge), expected its own clock"
  }
}

# Measure fwd_clk and its divider, from the falling core_clk edge that toggles it
set divider [launch_pin fwd_clk fall]
arrival_tags $divider
set divider_latency [latest_arrival $divider fall core_clk fall clock]
set forwarded {}
foreach transition {rise fall} {
  dict set forwarded $transition [latest_arrival [sta::get_port_pin [get_ports fwd_clk]] $transition \
    fwd_clk $transition clock]
}
puts "lane_skew: divider [get_full_name $divider] at [format %.1f $divider_latency] ps"
puts "lane_skew: fwd_clk at its pin [format {%.1f ps rising, %.1f ps falling} \
  [dict get $forwarded rise] [dict get $forwarded fall]]"

# Measure each lane and its launch flop, from the rising core_clk edge
set lanes {}
foreach port $lane_ports {
  set launch [launch_pin $port rise]
  arrival_tags $launch
  dict set lanes $port pin [get_full_name $launch]
  dict set lanes $port latency [latest_arrival $launch rise core_clk rise clock]
  foreach transition {rise fall} {
    dict set lanes $port $transition [latest_arrival [sta::get_port_pin [get_ports $port]] $transition \
      core_clk rise data]
  }
  puts "lane_skew: $port at its pin [format {%.1f ps rising, %.1f ps falling} \
    [dict get $lanes $port rise] [dict get $lanes $port fall]], launched by [dict get $lanes $port pin]"
}

# Write the figures, one to a line
set channel [open $output.partial w]
puts $channel "corner $corner"
puts $channel [format "divider %s fall %.3f" [get_full_name $divider] $divider_latency]
foreach transition {rise fall} {
  puts $channel [format "fwd_clk %s %.3f" $transition [dict get $forwarded $transition]]
}
foreach port $lane_ports {
  puts $channel [format "launch %s %s rise %.3f" $port [dict get $lanes $port pin] [dict get $lanes $port latency]]
  foreach transition {rise fall} {
    puts $channel [format "lane %s %s %.3f" $port $transition [dict get $lanes $port $transition]]
  }
}
puts $channel "end"
close $channel
file rename -force $output.partial $output
puts "lane_skew: figures written to $output"
