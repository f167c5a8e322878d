# Netlist and placement-estimated SPEF of a placed level, which stand in for
# the sign-off run's final.v and extracted SPEF until the design is routed

source [file join [file dirname [info script]] check_common.tcl]

set platform [check_input CHECK_PLATFORM]
set def [check_input CHECK_DEF]
set netlist [check_input CHECK_NETLIST name]
set spef [check_input CHECK_SPEF name]

read_platform_lefs $platform
if { [info exists ::env(CHECK_LEFS)] } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_corner_libraries $platform SS
if { [info exists ::env(CHECK_LIBS)] } {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
}
read_def $def

# Same wire model as the flow's placement timing
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $spef

# Fill, taps and decaps hold no logic and have no Liberty function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist

foreach path [list $netlist $spef] {
  if { ![file exists $path] || [file size $path] == 0 } {
    puts "FAIL flat_estimate: $path was not written"
    exit 1
  }
}
puts "flat_estimate: $netlist and $spef from $def, parasitics estimated from placement"
