# Reference register arrivals of one mode at one corner

foreach name {CORNER LIBERTY_FILES DB SPEF SDC OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_arrival: environment variable $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "handoff_arrival: unknown corner '$corner', expected SS, TT or FF"
}

# Read the views of this corner alone
suppress_message STA 1212
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}

# Read the layout, its parasitics and the mode's own constraints
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "handoff_arrival: $corner, constraints $::env(SDC)"

# Find the reference register of each clock in the constraints as read
set written [file rootname $::env(OUTPUT)].sdc
write_sdc -no_timestamp $written
set channel [open $written]
set references {}
foreach line [split [read $channel] \n] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $channel
if {![dict size $references]} {
  error "handoff_arrival: no port delay of $::env(SDC) has a reference register"
}

# Measure the rising clock arrival at each, early and late
sta::worst_slack_cmd max
set output [open $::env(OUTPUT) w]
puts $output "\{\"corner\": \"$corner\", \"clocks\": \{"
set separator ""
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "handoff_arrival: $clock has [dict size $pins] reference registers: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      # A tag reads: index, scene, transition and side, clock, clock edge, kind
      if {[regexp "^\\d+ \\S+ \\^$side [string map {. \\.} $clock] (\\S) \\(clock prop\\)" [$path tag] -> source_edge]} {
        if {$source_edge ne "^"} {
          error "handoff_arrival: $pin sees $clock inverted"
        }
        lappend found [expr {([$path arrival] - $edge_time) * 1e12}]
      }
    }
    $paths finish
    if {![llength $found]} {
      error "handoff_arrival: no $side arrival of $clock at $pin"
    }
    set arrival($side) [tcl::mathfunc::$side {*}$found]
  }
  puts "handoff_arrival: $clock at $pin, [format %.1f $arrival(min)] to [format %.1f $arrival(max)] ps"
  puts -nonewline $output [format "%s\n  \"%s\": {\"pin\": \"%s\", \"early_ps\": %.3f, \"late_ps\": %.3f}" \
    $separator $clock [string map {\\ \\\\ \" \\\"} $pin] $arrival(min) $arrival(max)]
  set separator ","
}
puts $output "\n\}\}"
close $output
puts "handoff_arrival: arrivals written to $::env(OUTPUT)"
