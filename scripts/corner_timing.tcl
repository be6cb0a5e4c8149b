# Nominal timing of one corner

# Sourced by a script that sets corner, work_dir and script_name. It leaves
# the routed layout timed at the corner with its extracted parasitics, the
# SDC's derates removed and every clock propagated.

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
      error "$::script_name: expected one $family $vt view at $corner in $lib_dir, found [llength $found]"
    }
    lappend liberty_files [lindex $found 0]
  }
}
set memory_view $lib_dir/fakeram7_2048x39.lib
if {![file readable $memory_view]} {
  error "$::script_name: memory view $memory_view cannot be read"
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
  error "$::script_name: $::env(DB) holds no fujara_sfn block"
}

# Cells given other masters of the same footprint by the sourcing script
# (swaps: a list of instance and master names), before anything is timed
if {[info exists ::swaps]} {
  foreach {name master_name} $::swaps {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "$::script_name: cannot give $name the master $master_name"
    }
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
      error "$::script_name: $name does not take the master $master_name"
    }
  }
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
      error "$::script_name: cannot rename cell $name, $new_name is taken"
    }
    dict set renamed $name $new_name
  }
}
set spef $::env(SPEF)
if {[dict size $renamed] > 0} {
  puts "$::script_name: [dict size $renamed] cells share their net's name, renaming them for the SPEF reader"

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
    error "$::script_name: no D_NET found in $spef for [dict keys $renamed]"
  }
  set net_indices [lmap line [split $net_lines \n] {lindex $line 1}]
  set cell_indices {}
  dict for {name new_name} $renamed {
    if {![dict exists $indices $name]} {
      error "$::script_name: $name is missing from the name map of $spef"
    }
    set cell_index {}
    foreach index [dict get $indices $name] {
      if {$index ni $net_indices} {
        lappend cell_index $index
      }
    }
    if {[llength $cell_index] != 1 || [llength [dict get $indices $name]] != 2} {
      error "$::script_name: cannot tell the cell from the net named $name in $spef"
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

# Read the constraints at nominal delay, or with the SDC's derates where the
# sourcing script sets keep_derates (sign-off's view of the slack)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![info exists ::keep_derates] || !$::keep_derates} {
  unset_timing_derate
}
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
  error "$::script_name: report_parasitic_annotation failed: $message"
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
    error "$::script_name: cannot parse the annotation report line '$line'"
  }
}
if {[llength $unannotated] > 0 || [llength $partial] > 0} {
  error "$::script_name: $::env(SPEF) leaves [llength $unannotated] driven nets without parasitics\
    ([lrange $unannotated 0 4]) and [llength $partial] cut apart ([lrange $partial 0 4])"
}
puts "$::script_name: parasitics on every driven net, $floating drivers without loads"

# Check the clocks and ports
foreach name {core_clk fwd_clk} {
  if {[sta::find_clock $name] eq "NULL"} {
    error "$::script_name: the SDC defines no clock $name"
  }
}
if {![[sta::find_clock fwd_clk] is_generated]} {
  error "$::script_name: fwd_clk is not a generated clock"
}
set lane_ports {lane_data[0] lane_data[1] lane_frame}
foreach name [concat core_clk fwd_clk $lane_ports] {
  if {[get_ports -quiet $name] eq ""} {
    error "$::script_name: the block has no port $name"
  }
}
sta::find_timing -full_update

# Fields of a path tag: transition, min or max, clock, clock edge and kind
# (clock, data or other), or an empty list for a tag of another form
proc tag_fields {tag} {
  if {![regexp {^\d+ \S+ ([v^])(min|max) (\S+) ([v^]) (\(clock prop\) |\(genclk\) |\(clock ideal\) )?clk_src } \
      $tag -> mark side clock edge kind]} {
    return {}
  }
  set kind [expr {$kind eq "(clock prop) " ? "clock" : ($kind eq "" ? "data" : "other")}]
  return [list [expr {$mark eq "^" ? "rise" : "fall"}] $side $clock [expr {$edge eq "^" ? "rise" : "fall"}] $kind]
}

# Latest arrival at a pin, in ps after the clock edge that starts it, over
# the paths whose tag names the clock, its edge and the kind of arrival
proc latest_arrival {pin transition clock edge kind} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    set fields [tag_fields [$path tag]]
    if {$fields ne [list $transition max $clock $edge $kind]} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "$::script_name: no $kind arrival of $clock ($edge edge) at [get_full_name $pin] ($transition)"
  }
  return $latest
}
