# Power grid

source [file dirname [info script]]/load.tcl
load_stage 2_floorplan.odb 0

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH_UM) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH_UM) -offset 0.513

# M7 straps on reserved tracks
# Centre each strap on an M7 track, and make width plus spacing a whole number of tracks, so that the
# pair blocks whole tracks and leaves the rest of the M7 grid to signals.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($micron)}]
set m7_width $::env(PDN_M7_WIDTH_UM)
set m7_spacing [expr {10 * 0.064 - $m7_width}]
set m7_centre [expr {0.016 + 0.064 * ceil(($core_x + 1.0 - 0.016) / 0.064)}]
set m7_offset [expr {$m7_centre - $core_x}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $::env(PDN_M7_PITCH_UM) \
  -offset $m7_offset

# Upper mesh
set mesh_width $::env(PDN_MESH_WIDTH_UM)
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $::env(PDN_MESH_PITCH_UM) \
  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $::env(PDN_MESH_PITCH_UM) \
  -offset 2.0

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V7 cuts at 78 nm, because the default arrays break the 45 nm cut spacing of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
# Space the V8 cuts at 114 nm for the same reason.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids
# The fakeram supply pins are M4 rails, which the M5 straps pick up through V4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram7_64x256} \
  -halo "$::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check the supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db [stage_file 3_pdn.odb]
