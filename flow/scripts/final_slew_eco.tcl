# Slew ECO on the routed level, before the final database is written

# Sign-off read three pins 1 to 2 ps over the 320 ps slew limit after the
# flow's repair, whose estimates run below sign-off's extraction. The
# driver of every net that reaches a pin within 10% of the limit takes the
# SLVT twin of its cell. The twin has the same footprint and pins, so no
# cell moves and no wire changes. Registers stay on their Vt.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
set_propagated_clock [all_clocks]

set margin_limit 288.0
set_max_transition $margin_limit [current_design]
set report_file $::env(REPORTS_DIR)/6_eco_slew.rpt
report_check_types -max_slew -violators > $report_file

set block [ord::get_db_block]
set db [ord::get_db]
set swapped {}
set kept {}
set channel [open $report_file r]
foreach line [split [read $channel] \n] {
  if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin == "" } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" } {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if { $driver == "" } {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $swapped [$inst getName]] >= 0 } {
    continue
  }
  if { [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base] } {
    lappend kept "$pin_name ($master)"
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if { $twin == "NULL" } {
    lappend kept "$pin_name ($master, no SLVT twin)"
    continue
  }
  $inst swapMaster $twin
  lappend swapped [$inst getName]
}
close $channel
puts "Slew ECO: [llength $swapped] drivers on SLVT, [llength $kept] pins left"
foreach item $kept {
  puts "Slew ECO: left $item"
}
