# Power grid: M1/M2 rails, M8/M9 mesh, block pins on M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# Single cuts of least width down to the rails keep M3 to M7 open for signals.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -min_width_layers {M3 M4 M5 M6 M7 M8}
# pdngen's default arrays break the deck's V6 and V8 spacing; a wider cut pitch keeps them apart.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: stacks from the M9 straps down to their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $regfile_master $ram_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114

pdngen

# The kit gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
