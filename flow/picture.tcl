# LAYOUT PICTURE
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM)]} { set sram $::env(SRAM) }
read_lef $platform/lef/$sram.lef
read_def $::env(LAYOUT_DEF)

# The picture is drawn by the viewer, which runs this script once it has started.
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
set views {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::resolution $::env(LAYOUT_PICTURE)
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution $::resolution $::env(DENSITY_PICTURE)
    if {[info exists ::env(CONGESTION_PICTURE)]} {
        gui::set_display_controls "Heat Maps/Placement Density" visible false
        gui::set_heatmap RUDY rebuild
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
        save_image -resolution $::resolution $::env(CONGESTION_PICTURE)
    }
}
gui::show $views false
