# The first placement without pins, as the flow runs it when pins are still free, and then
# the scan stitch by location.
global_placement -skip_io -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] .. scan_stitch.tcl]
