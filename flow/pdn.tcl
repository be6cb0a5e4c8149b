# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, M5 straps over everything, and the M8 and M9 mesh with the supply pins on M9
set m5_width $::env(PDN_M5_WIDTH_UM)
set m8_width $::env(PDN_M8_WIDTH_UM)
set m8_pitch $::env(PDN_M8_PITCH_UM)
set m9_width $::env(PDN_M9_WIDTH_UM)
set m9_pitch $::env(PDN_M9_PITCH_UM)

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH_UM) -offset $::env(PDN_M5_OFFSET_UM)
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the stacked cuts out: the stock arrays put V6 cuts 34 nm apart and V8
# cuts too close for the layout deck, which wants 45 nm on V6. Cap the stack
# at seven rows, because a full-width stack under the 1.6 um M8 strap leaves
# M6 pads 1.5 um tall (the deck allows 0.64) and V7 arrays one row longer than
# the M7 pads that enclose them.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7 -max_columns 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories: the M5 straps cross their M4 supply bars
define_pdn_grid -name memories -macro -cells fakeram7_2048x39 \
  -halo "$::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)"
add_pdn_connect -grid memories -layers {M4 M5}
