# Spare cell picture

read_db $::env(LQ_PICTURE_ODB)

# Draw the cells without wires, with the spares highlighted
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name spare_* -highlight 0
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 1500.0}] $::env(LQ_PICTURE)
    puts "picture: wrote $::env(LQ_PICTURE)"
} false
