# Power grid

source [file join [file dirname [info script]] settings.tcl]
open_stage 3_pins

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2 reach the mesh through M5 straps, since M2 and M8 run the same way. The block's supply
# pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.36 -pitch $rail_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
stage_step after_core_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Via pitches
# The default via arrays break the deck's cut spacing above M6, so the stacks to the mesh get wider pitches.
# Stacks from M5 to M8 keep to 8 rows of cuts, because their M6 pads are as tall as the cut array and M6 may be
# at most 0.64 um tall (8 rows give 0.60). Equal V6 and V7 rows also let the M7 pad enclose the end V7 cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Each fakeram's supply stripes run across it on M4, so M5 straps cross them and rise to the mesh.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.36 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# Build the grid
pdngen

save_stage 4_power
