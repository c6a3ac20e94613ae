# Lugger-IQ well taps

source [file join [file dirname [info script]] floorplan.tcl]

# Cut rows around the macros and place taps
# Row pieces shorter than min_row are removed, which empties the channel between the macro
# columns. Taps double as end caps, so every row piece starts and ends with a tap.
tapcell \
  -distance $::floorplan(tap_distance) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::floorplan(macro_halo) \
  -halo_width_y $::floorplan(macro_halo) \
  -row_min_width $::floorplan(min_row)
