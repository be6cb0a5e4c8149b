# Timing model at one corner

foreach name {CORNER LIBERTY_FILES DB SPEF SDC MODEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_model: environment variable $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "handoff_model: unknown corner '$corner', expected SS, TT or FF"
}

# Read the views of this corner alone
suppress_message STA 1212
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}

# Read the layout and its parasitics
read_db $::env(DB)
read_spef $::env(SPEF)
puts "handoff_model: $corner, database $::env(DB)"

# Refuse a driven net without parasitics. A driver without loads, such as an
# unused flip-flop output, has nothing to annotate and passes.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set idle 0
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)} $line -> driver]} {
    set net [[get_pins $driver] net]
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$section eq "unannotated" && $loads == 0} {
      incr idle
    } else {
      lappend missing $driver
    }
  }
}
if {[llength $missing]} {
  error "handoff_model: [llength $missing] driven nets lack parasitics: [lrange $missing 0 9]"
}
puts "handoff_model: parasitics on every driven net, $idle drivers without loads"

# Read the model constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name fujara_sfn_$corner -cell_name fujara_sfn $::env(MODEL)
puts "handoff_model: model written to $::env(MODEL)"
