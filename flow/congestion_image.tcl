# ==============================================================================
# congestion_image.tcl : picture of the global route congestion
# ==============================================================================

# Run by openroad -gui, which stays open after an error, so every error
# ends the session here. The routing heat map reads the global router's
# own grid, so the stage's routing is run again with its layer settings.
if {[catch {
    source [file dirname [info script]]/common.tcl
    load_stage 5_1_grt
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -congestion_iterations 50

    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::dump_heatmap Routing $::env(PNR_DIR)/5_1_grt_congestion.csv

    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
    save_image -area [list 0 0 $width $height] -width 3000 $::env(PNR_DIR)/5_1_grt_congestion.png
} message]} {
    puts stderr "congestion_image.tcl: $message"
    exit 1
}
exit
