# Top floorplan: the sectors first, then the pins that line up with them
set script_dir [file dirname [info script]]
source [file join $script_dir top_sectors.tcl]
source [file join $script_dir top_pins.tcl]
