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

# Read the kit's views of this corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set liberty_files {}
foreach family {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT LVT SLVT} {
    set found {}
    foreach candidate [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*] {
      # Resolve links, because the kit keeps one view under two names
      while {[file type $candidate] eq "link"} {
        set candidate [file join [file dirname $candidate] [file readlink $candidate]]
      }
      set candidate [file normalize $candidate]
      if {$candidate ni $found} {
        lappend found $candidate
      }
    }
    if {[llength $found] != 1} {
      error "layout_targets: expected one $family $vt view at $corner in $lib_dir, found [llength $found]"
    }
    lappend liberty_files [lindex $found 0]
  }
}
set memory_view $lib_dir/fakeram7_2048x39.lib
if {![file readable $memory_view]} {
  error "layout_targets: memory view $memory_view cannot be read"
}
lappend liberty_files $memory_view
suppress_message STA 1212
foreach file_name $liberty_files {
  read_liberty $file_name
}

# Read the layout
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "fujara_sfn"} {
  error "layout_targets: $::env(DB) holds no fujara_sfn block"
}

# Rename cells that share a name with a net. OpenSTA's SPEF reader takes a
# node such as memory_clock_0:34 for a pin of the cell memory_clock_0 and
# drops it, which leaves that net's parasitics cut apart. A run-time copy of
# the SPEF gets the same new names.
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set new_name ${name}_cell
    if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
      error "layout_targets: cannot rename cell $name, $new_name is taken"
    }
    dict set renamed $name $new_name
  }
}
set spef $::env(SPEF)
if {[dict size $renamed] > 0} {
  puts "layout_targets: [dict size $renamed] cells share their net's name, renaming them for the SPEF reader"

  # Find the name map indices of each clashing name
  set channel [open $spef]
  set header {}
  set indices {}
  while {[gets $channel line] >= 0} {
    lappend header $line
    if {[string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
    if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name] && [dict exists $renamed $name]} {
      dict lappend indices $name $index
    }
  }

  # Keep the index that heads a D_NET for the net, and rename the other
  set pattern "^\\*D_NET \\*([join [lmap index [concat {*}[dict values $indices]] {string range $index 1 end}] |]) "
  if {[catch {exec grep -E $pattern $spef} net_lines]} {
    error "layout_targets: no D_NET found in $spef for [dict keys $renamed]"
  }
  set net_indices [lmap line [split $net_lines \n] {lindex $line 1}]
  set cell_indices {}
  dict for {name new_name} $renamed {
    if {![dict exists $indices $name]} {
      error "layout_targets: $name is missing from the name map of $spef"
    }
    set cell_index {}
    foreach index [dict get $indices $name] {
      if {$index ni $net_indices} {
        lappend cell_index $index
      }
    }
    if {[llength $cell_index] != 1 || [llength [dict get $indices $name]] != 2} {
      error "layout_targets: cannot tell the cell from the net named $name in $spef"
    }
    dict set cell_indices [lindex $cell_index 0] $new_name
    [$block findInst $name] rename $new_name
  }

  # Write the copy with the new names, and the remainder unchanged
  set copy_name $work_dir/spef_renamed_$corner.spef
  set copy [open $copy_name w]
  foreach line $header {
    if {[regexp {^(\*\d+)\s+\S+$} $line -> index] && [dict exists $cell_indices $index]} {
      set line "$index [dict get $cell_indices $index]"
    }
    puts $copy $line
  }
  fcopy $channel $copy
  close $channel
  close $copy
  set spef $copy_name
}

# Read the constraints at nominal delay
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# Read the parasitics, and refuse any net that they leave cut apart
suppress_message STA 1652
read_spef $spef
if {$spef ne $::env(SPEF)} {
  file delete $spef
}
sta::redirect_string_begin
set failed [catch {report_parasitic_annotation -report_unannotated} message]
set annotation [sta::redirect_string_end]
if {$failed} {
  error "layout_targets: report_parasitic_annotation failed: $message"
}
set section ""
set floating 0
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> driver] && $section eq "unannotated"} {
    # Pass a driver that drives nothing, such as a tree's dummy load
    set net [[get_pins $driver] net]
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$loads == 0} {
      incr floating
    } else {
      lappend unannotated $driver
    }
  } elseif {[regexp {^  (\S.*)$} $line] && $section eq "partial"} {
    continue
  } elseif {[regexp {^ (\S.*)$} $line -> driver] && $section eq "partial"} {
    lappend partial $driver
  } elseif {[string trim $line] ne ""} {
    error "layout_targets: cannot parse the annotation report line '$line'"
  }
}
if {[llength $unannotated] > 0 || [llength $partial] > 0} {
  error "layout_targets: $::env(SPEF) leaves [llength $unannotated] driven nets without parasitics\
    ([lrange $unannotated 0 4]) and [llength $partial] cut apart ([lrange $partial 0 4])"
}
puts "layout_targets: parasitics on every driven net, $floating drivers without loads"

# Check the clocks and ports
foreach name {core_clk fwd_clk} {
  if {[sta::find_clock $name] eq "NULL"} {
    error "layout_targets: the SDC defines no clock $name"
  }
}
if {![[sta::find_clock fwd_clk] is_generated]} {
  error "layout_targets: fwd_clk is not a generated clock"
}
set lane_ports {lane_data[0] lane_data[1] lane_frame}
foreach name [concat core_clk fwd_clk $lane_ports] {
  if {[get_ports -quiet $name] eq ""} {
    error "layout_targets: the block has no port $name"
  }
}
sta::find_timing -full_update

# Latest arrival at a pin, in ps after the clock edge that starts it, over
# the paths whose tag names the clock, its edge and the kind of arrival
proc latest_arrival {pin transition clock edge kind} {
  set vertex [lindex [$pin vertices] 0]
  set mark [expr {$transition eq "rise" ? "^" : "v"}]
  set edge_mark [expr {$edge eq "rise" ? "^" : "v"}]
  set latest ""
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\d+ \S+ ([v^])(min|max) (\S+) ([v^]) (\(clock prop\) |\(genclk\) |\(clock ideal\) )?clk_src } \
        $tag -> tag_mark side tag_clock tag_edge tag_kind]} {
      continue
    }
    set tag_kind [expr {$tag_kind eq "(clock prop) " ? "clock" : ($tag_kind eq "" ? "data" : "other")}]
    if {$tag_mark ne $mark || $side ne "max" || $tag_clock ne $clock || $tag_edge ne $edge_mark
        || $tag_kind ne $kind} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "layout_targets: no $kind arrival of $clock ($edge edge) at [get_full_name $pin] ($transition)"
  }
  return $latest
}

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
