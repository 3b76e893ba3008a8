# ==============================================================================
# image.tcl : picture of the placed block
# ==============================================================================

# Run by openroad -gui, which stays open after an error, so every error
# ends the session here.
if {[catch {
    read_db $::env(PNR_DIR)/3_place.odb

    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # sliced registers stand out
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            gui::highlight_inst [$inst getName] 0
        }
    }

    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
    save_image -area [list 0 0 $width $height] -width 3000 $::env(PNR_DIR)/3_place.png
} message]} {
    puts stderr "image.tcl: $message"
    exit 1
}
exit
