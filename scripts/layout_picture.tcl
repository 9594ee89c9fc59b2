set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PLACED_DEF)

# Cell and macro outlines, pins and the top supply straps, 1000 pixels wide. The picture
# is drawn once the viewer is up.
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Layers/Metal3" visible true
    gui::set_display_controls "Layers/Metal4" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    # The cells named by LAYOUT_HIGHLIGHT stand out on the outlines alone.
    if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        select -type Inst -name $::env(LAYOUT_HIGHLIGHT) -highlight 0
    }
    set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
    save_image -resolution [expr {$width / 1000.0}] $::env(LAYOUT_PICTURE)
}
gui::show draw_picture false
