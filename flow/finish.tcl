# Final views of fujara_sfn
read_db $::env(OUT)/objects/5_4_trim.odb
set reports $::env(OUT)/reports
set platform $::env(PLATFORM_DIR)

# Fill every row gap beside the taps
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the database and DEF before anything extracts parasitics
write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def

# Write the netlist without fill and taps
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $::env(OUT)/6_final.v

# Copy the platform's layer map for the GDS with absolute LEF paths, because
# KLayout reads relative ones from the DEF's folder and drops the vias of any
# LEF that it cannot find
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_2048x39.lef
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set entries ""
foreach lef $lefs {
  append entries "<lef-files>[file normalize $lef]</lef-files>"
}
if {![regsub {<lef-files>.*?</lef-files>} $technology $entries technology]} {
  error "finish: no LEF list in $platform/KLayout/asap7.lyt"
}
set copy [open $::env(OUT)/objects/klayout.lyt w]
puts -nonewline $copy $technology
close $copy

# Count what was written
set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts "finish: [llength [$block getInsts]] instances, $fill of them fill"

# Save the final layout picture
save_image -width 2400 \
  -display_option {Instances/Physical/* false} \
  [file normalize $reports/6_final.png]
