# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Bumps sit on a 50 um checkerboard that starts 25 um inside the die's lower
# left corner. Each M9 column and M8 row of bumps gets a VDD and a VSS strap,
# 4 um either side of the bump centre, so both lie under every 20 um pad.
# Three more pairs lie between bump columns and rows, a pair every 12.5 um,
# so that no M7 strap carries current far to the mesh and each pad covers
# two straps of its own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set mesh_pitch 25.0
set bump_start 25.0
# M8 and M9 take straps of 2 um at most. At 1.6 um, the wait buffer's cells
# in the northeast drew VSS 3.24% down at 1.25 times full load there.
set mesh_width 2.0
set pair_half 4.0
set mesh_x_offset [expr {$bump_start - ([$core xMin] - [$die xMin]) / double($dbu) - $pair_half}]
set mesh_y_offset [expr {$bump_start - ([$core yMin] - [$die yMin]) / double($dbu) - $pair_half}]
set mesh_spacing [expr {2 * $pair_half - $mesh_width}]

# core grid, where a strap's offset is to its centre line
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.0}
# A pair takes 16 um at the least, so the pairs a half pitch between come
# as a second set of straps.
foreach shift {0 0.5} {
  add_pdn_stripe -grid {top} -layer {M8} -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {fmod($mesh_y_offset + $shift * $mesh_pitch, $mesh_pitch)}] -starts_with POWER -extend_to_boundary
  add_pdn_stripe -grid {top} -layer {M9} -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {fmod($mesh_x_offset + $shift * $mesh_pitch, $mesh_pitch)}] -starts_with POWER -extend_to_boundary
}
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
