# After the tree: memories onto the register tree, constraints again, repair

if { ![info exists ::macro_clock_pins] } {
  set ::macro_clock_pins {}
}

set block [ord::get_db_block]

proc is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [[$iterm getMTerm] getName] == "CLK" && [string match *DF* [$master getName]] }]
}

# Nets of the tree below a net, through the tree's buffers and inverters
proc tree_nets { net } {
  set nets [list $net]
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set master [[$iterm getInst] getMaster]
      if { ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } { continue }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Memory clock pins onto the register tree. Each gets a buffer of its own,
# driven from the net above the nearest register leaf, so that it sees the
# clock at the same depth as the registers. Hung on a leaf directly, the
# memories' pin load slowed the leaf's edge at 260 register pins to 124 ps.
set dbu [$block getDefUnits]
set clock_buffer_count 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  set pin_box [[$inst findITerm $pin] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach net [tree_nets $root] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [is_register_clock $iterm] } { set leaf 1; break }
    }
    if { !$leaf } { continue }
    set location [driver_location $net]
    if { $location == "" } { continue }
    set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set feed $root
  if { $best == "" } {
    puts "Memory clock $inst_name/$pin: no register leaf below $net_name, fed from it"
  } else {
    foreach iterm [$best getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            set feed [$input getNet]
          }
        }
      }
    }
  }
  [$inst findITerm $pin] connect $feed
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $inst_name/$pin] \
    -location [list [expr { double($pin_x) / $dbu }] [expr { double($pin_y) / $dbu }]] \
    -buffer_name memory_clock_buffer -net_name memory_clock_net
  incr clock_buffer_count
}
puts "Memory clock pins on their own buffers: $clock_buffer_count"

# Port budgets count from the registers' mean clock arrival, which the
# constraints can give only once the tree exists
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Both modes hold scan_en constant, which hides its tree from repair: with
# the constant, the test enable of a clock gate read 279 ps in the flow and
# 371 ps without it, against 320 ps in sign-off. From the tree on, layout
# leaves scan_en free and without a budget, so the later repairs see the
# slews of its tree. Before the tree it stays held: as a timed input it made
# 24,000 test enables miss setup in placement, which repair could not mend.
unset_case_analysis [get_ports scan_en]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
