# Lane output timing of fujara_sfn at one corner, for flow/lane_trim.py
#
# Loads the routed layout with one corner's views, its extracted parasitics
# and one mode's SDC with its derates, as sign-off times it, after giving
# the cells named in SWAPS other masters of the same footprint. Prints the
# cells of fwd_clk's path and of each lane's path from the pin back to the
# register, and each lane's worst output setup and hold slack.

set corner $::env(CORNER)
set work_dir $::env(WORK_DIR)
set script_name lane_trim
set ::keep_derates 1
set ::swaps $::env(SWAPS)
source $::env(SCRIPTS_DIR)/corner_timing.tcl

# Trace a pin's path back through single-input cells to its register
proc trace_path {block port} {
  set cells {}
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "lane_trim: net [$net getName] on $port's path has no driving cell"
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      error "lane_trim: [$inst getName] on $port's path has [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "lane_trim: no register within 10 cells of $port's pin"
}

# Each lane's path, for the lane groups of the trim
foreach port {lane_data[0] lane_data[1] lane_frame} {
  set position 0
  foreach inst [trace_path $block $port] {
    puts "lane_trim: lane $port $position [$inst getName] [[$inst getMaster] getName]"
    incr position
  }
}

# fwd_clk's path: from the pin's driver back through single-input cells to
# the divider register
set net [[$block findBTerm fwd_clk] getNet]
for {set depth 0} {$depth < 10} {incr depth} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    error "lane_trim: net [$net getName] on fwd_clk's path has no driving cell"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  puts "lane_trim: path [$inst getName] [$master getName]"
  if {[$master isSequential]} {
    break
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    }
  }
  if {[llength $inputs] != 1} {
    error "lane_trim: [$inst getName] on fwd_clk's path has [llength $inputs] inputs"
  }
  set net [[lindex $inputs 0] getNet]
}
if {![$master isSequential]} {
  error "lane_trim: no register within 10 cells of fwd_clk's pin"
}

foreach port {lane_data[0] lane_data[1] lane_frame} {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      error "lane_trim: no $check path to $port"
    }
    puts [format "lane_trim: slack %s %s %s %.2f" $corner $port $check [get_property $path slack]]
  }
}
