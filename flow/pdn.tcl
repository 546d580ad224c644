# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Bumps sit on a 50 um checkerboard that starts 25 um inside the die's lower
# left corner. M8 rows and M9 columns alternate VDD and VSS straps 3.125 um
# apart, eight to each 25 um, so that every 20 um pad covers three straps of
# its own net and the bump centre lies between a VDD and a VSS strap.
# The straps are 2 um wide, the most that M8 and M9 take, and their 1.125 um
# gaps keep the 1 um spacing that the layers need beside such wide wires.
# With a pair of straps every 12.5 um the mesh carried about 60% of the drop
# at full load, and VSS reached 2.99% under the northeast corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_start 25.0
set mesh_width 2.0
set mesh_step 3.125
set mesh_x_offset [expr {fmod($bump_start - $mesh_step / 2 - ([$core xMin] - [$die xMin]) / double($dbu), 2 * $mesh_step)}]
set mesh_y_offset [expr {fmod($bump_start - $mesh_step / 2 - ([$core yMin] - [$die yMin]) / double($dbu), 2 * $mesh_step)}]

# core grid, where a strap's offset is to its centre line
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width $mesh_width -spacing [expr {$mesh_step - $mesh_width}] \
  -pitch [expr {2 * $mesh_step}] -offset $mesh_y_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid {top} -layer {M9} -width $mesh_width -spacing [expr {$mesh_step - $mesh_width}] \
  -pitch [expr {2 * $mesh_step}] -offset $mesh_x_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# The stock via arrays break the V6 and V8 cut spacing above M6.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch 0.114

# SRAM supplies are M4 stripes, reached by the core M5 straps that cross them
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
