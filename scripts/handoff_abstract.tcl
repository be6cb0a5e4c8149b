# Abstract and parasitics of the final layout

foreach name {DB PLATFORM_DIR LEF SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_abstract: environment variable $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)

# Read the final database
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "fujara_sfn"} {
  error "handoff_abstract: $::env(DB) holds no fujara_sfn block"
}
puts "handoff_abstract: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Refuse a cell that has the name of a net. OpenSTA's SPEF reader takes a
# node such as name:12 on that net for a pin of the cell and drops it, so the
# top would read the net cut apart.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "handoff_abstract: [llength $clashes] cells share a net's name: [lrange $clashes 0 9]"
}

# Write the abstract with every occupied layer blocked over the outline
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "handoff_abstract: abstract written to $::env(LEF)"

# Take the via resistances from the kit, in its own units
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  set resistance [[[ord::get_db_tech] findLayer $layer] getResistance]
  if {$resistance <= 0} {
    error "handoff_abstract: via layer $layer has no resistance"
  }
}

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "handoff_abstract: parasitics written to $::env(SPEF)"
