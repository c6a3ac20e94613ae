# Layout picture

read_db $::env(LQ_PICTURE_ODB)

# Draw in a hidden window
# save_image writes nothing unless the layout viewer has been started.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # Show a heat map over the cells in place of the wires
    if {[info exists ::env(LQ_PICTURE_HEATMAP)] && $::env(LQ_PICTURE_HEATMAP) ne ""} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Heat Maps/$::env(LQ_PICTURE_HEATMAP)" visible true
    }
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 1500.0}] $::env(LQ_PICTURE)
    puts "picture: wrote $::env(LQ_PICTURE)"
} false
