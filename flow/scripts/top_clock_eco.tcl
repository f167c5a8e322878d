# Clock skew ECO on the routed top, before the final database is written

# In sign-off's arrivals at SS, the core_clk tree reached the spine's pin
# registers of column 0 about 6 ps ahead of every other register, which took
# the skew over its bound of 5% of the period (57.5 ps against 55.6 ps). The
# flow's own extraction reads a smaller spread and cannot find them, so the
# two leaf buffers that drive only those registers are named below. Each
# takes its RVT twin, with the same footprint and pins, so no cell moves and
# no wire changes, and its registers see the edge about 10 ps later. They
# have over 130 ps of hold slack at FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
set_propagated_clock [all_clocks]

# Leaf buffers whose registers all came out earliest in sign-off's
# arrivals of run R11 at SS (620.6 and 621.1 ps, against 626.7 ps for the
# next register and 678.1 ps for the latest)
set early_leaves {clkbuf_leaf_7__2640_ clkbuf_leaf_6__2640_}

proc register_arrivals { } {
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    # Sectors and SRAMs are timed as registers, but only standard cells count
    if { ![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc skew_of { arrivals } {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set arrivals [register_arrivals]
lassign [skew_of $arrivals] earliest latest
puts [format "Clock ECO: core_clk at %d registers from %.1f to %.1f ps, skew %.1f ps" \
  [dict size $arrivals] $earliest $latest [expr { $latest - $earliest }]]
foreach name $early_leaves {
  set net [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend watched [get_full_name $pin]
  }
}
puts [format "Clock ECO: the %d registers of the early leaves from %.1f to %.1f ps" [llength $watched] \
  [tcl::mathfunc::min {*}[lmap pin $watched { dict get $arrivals $pin }]] \
  [tcl::mathfunc::max {*}[lmap pin $watched { dict get $arrivals $pin }]]]

set block [ord::get_db_block]
set db [ord::get_db]
set swapped {}
foreach name $early_leaves {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    puts "Error: clock ECO: leaf buffer $name is not in the design"
    exit 1
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_L$} $master -> base] } {
    puts "Error: clock ECO: $name is a $master, not an LVT cell"
    exit 1
  }
  $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
  lappend swapped "$name ($master)"
}

set arrivals [register_arrivals]
lassign [skew_of $arrivals] earliest latest
puts "Clock ECO: [llength $swapped] leaf buffers on RVT: [join $swapped {, }]"
puts [format "Clock ECO: core_clk now from %.1f to %.1f ps, skew %.1f ps; the early leaves' registers from %.1f to %.1f ps" \
  $earliest $latest [expr { $latest - $earliest }] \
  [tcl::mathfunc::min {*}[lmap pin $watched { dict get $arrivals $pin }]] \
  [tcl::mathfunc::max {*}[lmap pin $watched { dict get $arrivals $pin }]]]
