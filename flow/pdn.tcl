# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 runs the same way as the Metal1 rails, so the rails reach the upright TopMetal1 straps
# through stacked vias. TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
    -core_offsets {4.5 4.5}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 stripes cross them and
# meet the TopMetal1 straps. A VDD stripe below 38 um of the macro's height meets VDD!, and one
# above 46 um meets VDDARRAY!, in both orientations.
set sram_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend sram_cells [$master getName] }
    }
}
define_pdn_grid -macro -name sram_grid -voltage_domains CORE -cells $sram_cells -starts_with POWER \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(SRAM_STRIPE_WIDTH) \
    -spacing $::env(SRAM_STRIPE_SPACING) -pitch $::env(SRAM_STRIPE_PITCH) \
    -offset $::env(SRAM_STRIPE_OFFSET)
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
