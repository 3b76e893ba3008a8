# ==============================================================================
# layout_image.tcl : picture of the routed block
# ==============================================================================

# Run by openroad -gui, which stays open after an error, so every error
# ends the session here.
if {[catch {
    read_db $::env(PNR_DIR)/6_final.odb

    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
    save_image -area [list 0 0 $width $height] -width 3000 $::env(PNR_DIR)/6_final.png
} message]} {
    puts stderr "layout_image.tcl: $message"
    exit 1
}
exit
