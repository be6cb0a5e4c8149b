# Layout targets at one corner

# Read the run settings
foreach name {CORNER DB SPEF SDC OUTPUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layout_targets: environment variable $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF TT}} {
  error "layout_targets: unknown corner '$corner', expected SS, FF or TT"
}
foreach name {DB SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "layout_targets: $name file $::env($name) cannot be read"
  }
}
set output $::env(OUTPUT)
set work_dir [file dirname [file normalize $output]]
file mkdir $work_dir
file delete -force $output
puts "layout_targets: corner $corner, database $::env(DB)"

# Refuse an SDC that limits clock slew, because this script does not measure
# it yet and would otherwise pass a layout whose clock pins were never checked
set sdc_files [list $::env(SDC)]
for {set index 0} {$index < [llength $sdc_files]} {incr index} {
  set file_name [lindex $sdc_files $index]
  set channel [open $file_name]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  set line_number 0
  foreach line [split $text \n] {
    incr line_number
    set line [string trim $line]
    if {[string match #* $line]} {
      continue
    }
    if {[regexp {^source\s+(?:-\S+\s+)*([^\s$\[]+)\s*$} $line -> sourced] && [file readable $sourced]} {
      lappend sdc_files $sourced
    }
    if {[regexp {\mset_max_transition\M} $line]
        && [regexp -- {-clock_path|\mget_clocks\M|\mall_clocks\M} $line]} {
      error "layout_targets: $file_name line $line_number limits clock slew ($line).\
        The clock-path slew measurement at every clock-tree pin is missing from this\
        script, so the layout targets cannot be judged until it is added."
    }
  }
}

# Time the layout at this corner
set script_name layout_targets
source [file join [file dirname [info script]] corner_timing.tcl]

# Measure core_clk latency at each flip-flop and memory clock pin
puts "layout_targets: core_clk latency at the register clock pins"
set sinks {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set inst [$pin instance]
  set cell [[$inst cell] name]
  set vertex [lindex [$pin vertices] 0]
  set active {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      foreach arc [$edge timing_arcs] {
        lappend active [$arc from_edge_name]
      }
    }
  }
  $edges finish
  set active [lsort -unique $active]
  if {[llength $active] != 1} {
    error "layout_targets: cannot tell the active clock edge of [get_full_name $pin] ($cell)"
  }
  set group [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "memories" : "flops"}]
  set latency [latest_arrival $pin $active core_clk $active clock]
  lappend sinks [list [get_full_name $pin] $group $active $latency]
}
set flop_count [llength [lsearch -all -index 1 $sinks flops]]
set memory_count [llength [lsearch -all -index 1 $sinks memories]]
puts "layout_targets: $flop_count flip-flop and $memory_count memory clock pins"
if {$flop_count == 0 || $memory_count == 0} {
  error "layout_targets: core_clk reaches $flop_count flip-flops and $memory_count memories"
}

# Measure fwd_clk at its pin, from the falling core_clk edge that toggles it
set forwarded {}
foreach transition {rise fall} {
  dict set forwarded $transition [latest_arrival [sta::get_port_pin [get_ports fwd_clk]] $transition \
    fwd_clk $transition clock]
}
puts "layout_targets: fwd_clk at its pin [format {%.1f ps rising, %.1f ps falling} \
  [dict get $forwarded rise] [dict get $forwarded fall]]"

# Measure each lane at its pin, from the rising core_clk edge that launches it
set lanes {}
foreach port $lane_ports {
  foreach transition {rise fall} {
    dict set lanes $port $transition [latest_arrival [sta::get_port_pin [get_ports $port]] $transition \
      core_clk rise data]
  }
  puts "layout_targets: $port at its pin [format {%.1f ps rising, %.1f ps falling} \
    [dict get $lanes $port rise] [dict get $lanes $port fall]]"
}

# Count cells by master from the cell usage report. A Tcl loop over the
# instances would wrap each one and take gigabytes on a filled layout.
puts "layout_targets: counting cells"
sta::redirect_string_begin
set failed [catch {report_cell_usage -verbose} message]
set usage [sta::redirect_string_end]
if {$failed} {
  error "layout_targets: report_cell_usage failed: $message"
}
set section ""
set total ""
set master_counts {}
foreach line [split $usage \n] {
  if {[regexp {^Cell type report:\s+Count\s+Area$} $line]} {
    set section types
  } elseif {$line eq "Cell instance report:"} {
    set section masters
  } elseif {[regexp {^  (\S.*?)\s+(\d+)\s+([0-9.]+)$} $line -> name count area]} {
    if {$section eq "types" && $name eq "Total"} {
      set total $count
    } elseif {$section eq "masters"} {
      dict incr master_counts $name $count
    } elseif {$section ne "types"} {
      error "layout_targets: cannot parse the cell usage line '$line'"
    }
  } elseif {[string trim $line] ne ""} {
    error "layout_targets: cannot parse the cell usage line '$line'"
  }
}
if {$total eq "" || $total != [tcl::mathop::+ 0 {*}[dict values $master_counts]]} {
  error "layout_targets: the cell usage report lists masters that do not add up to its total ($total)"
}
set kinds {cell 0 slvt 0 fill 0 tap 0 decap 0 macro 0}
set areas {cell 0.0 slvt 0.0 fill 0.0 tap 0.0 decap 0.0 macro 0.0}
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
dict for {name count} $master_counts {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "layout_targets: the cell usage report names $name, which is no master of the database"
  }
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {[string match *_SL $name]} {
    set kind slvt
  } else {
    set kind cell
  }
  if {$kind in {cell slvt macro} && [get_lib_cells -quiet */$name] eq ""} {
    error "layout_targets: $count instances of $name have no $corner Liberty view"
  }
  dict incr kinds $kind $count
  dict set areas $kind [expr {[dict get $areas $kind] + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# Write the figures
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_numbers {pairs} {
  return "{[join [lmap {key value} $pairs {format {%s: %.3f} [json_string $key] $value}] {, }]}"
}
set channel [open $output.partial w]
puts $channel "{"
puts $channel "  \"corner\": [json_string $corner],"
puts $channel "  \"database\": [json_string [file normalize $::env(DB)]],"
puts $channel "  \"spef\": [json_string [file normalize $::env(SPEF)]],"
puts $channel "  \"sdc\": [json_string [file normalize $::env(SDC)]],"
puts $channel "  \"liberty\": \[[join [lmap file_name $liberty_files {json_string $file_name}] {, }]\],"
puts $channel "  \"renamed_cells\": \[[join [lmap name [dict keys $renamed] {json_string $name}] {, }]\],"
puts $channel "  \"core_clk_sinks\": \["
set rows {}
foreach sink $sinks {
  lassign $sink pin group active latency
  lappend rows "    \[[json_string $pin], [json_string $group], [json_string $active], [format %.3f $latency]\]"
}
puts $channel "[join $rows ,\n]\n  \],"
puts $channel "  \"fwd_clk_ps\": [json_numbers $forwarded],"
set rows {}
foreach port $lane_ports {
  lappend rows "    [json_string $port]: [json_numbers [dict get $lanes $port]]"
}
puts $channel "  \"lanes_ps\": {\n[join $rows ,\n]\n  },"
puts $channel "  \"cell_counts\": {[join [lmap {key value} $kinds {format {%s: %d} [json_string $key] $value}] {, }]},"
puts $channel "  \"cell_areas_um2\": [json_numbers $areas],"
puts $channel "  \"core_area_um2\": [format %.3f $core_area]"
puts $channel "}"
close $channel
file rename -force $output.partial $output
puts "layout_targets: figures written to $output"
