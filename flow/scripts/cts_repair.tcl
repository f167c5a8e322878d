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

# Memory clock pins onto the nearest register leaf of their own tree
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  lassign [$inst getLocation] inst_x inst_y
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
    set distance [expr { abs([lindex $location 0] - $inst_x) + abs([lindex $location 1] - $inst_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    set best $root
    puts "Memory clock $inst_name/$pin: no register leaf below $net_name, back on it"
  }
  [$inst findITerm $pin] connect $best
}
puts "Memory clock pins on register leaves: [llength $::macro_clock_pins]"

# Port budgets count from the registers' mean clock arrival, which the
# constraints can give only once the tree exists
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
