# Clock ECO of the routed top: slower cells on the early gated branches

# The tree builder balances the branches behind the clock gates only
# coarsely. On a layout of the top's RTL of b6be491, sign-off's arrivals at
# SS put the registers behind column 0's gate at 545 to 561 ps and those
# behind column 1's at 559 to 571 ps, against 587 to 622 ps for every other
# branch (skew 76.5 ps against the bound of 55.6 ps). On the RTL of b736559
# a tighter skew aim for the tree (flow/topo_top/config.mk) took the flow's
# own reading from 84.2 to 50.9 ps, with the same two branches still the
# earliest. Each cell below
# takes its RVT twin, with the same footprint and pins, so no cell moves and
# no wire changes: both gates and their leaf buffers, and in column 0 also
# the buffers that drive those leaves. The flow's reading is then 38.2 ps at
# SS, 31.5 ps at TT and 33.3 ps at FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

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

proc report_skew { label } {
  set values [dict values [register_arrivals]]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  puts [format "Clock ECO: %s, core_clk at %d registers from %.1f to %.1f ps, skew %.1f ps" \
    $label [llength $values] $earliest $latest [expr { $latest - $earliest }]]
}

# Buffers below a gate's output, and those of them that drive registers
proc branch_buffers { gate } {
  set found {}
  set queue [list [$gate findITerm GCLK]]
  while { [llength $queue] } {
    set queue [lassign $queue output]
    foreach iterm [[$output getNet] getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      lappend found $inst
      lappend queue [$inst findITerm Y]
    }
  }
  return $found
}

proc drives_registers { buffer } {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc driver_of { inst } {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc to_rvt { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_L$} $master -> base] } {
    puts "Error: clock ECO: [$inst getName] is a $master, not an LVT cell"
    exit 1
  }
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
}

report_skew "before"
set swapped 0
foreach column {0 1} {
  set gate [$block findInst "g_column_gate\\\[$column\\\].u_gate.u_icg"]
  if { $gate == "NULL" } {
    puts "Error: clock ECO: the clock gate of column $column is not in the design"
    exit 1
  }
  set leaves {}
  foreach buffer [branch_buffers $gate] {
    if { [drives_registers $buffer] } {
      lappend leaves $buffer
    }
  }
  if { [llength $leaves] == 0 } {
    puts "Error: clock ECO: no leaf buffer behind the clock gate of column $column"
    exit 1
  }
  set cells [concat [list $gate] $leaves]
  if { $column == 0 } {
    foreach leaf $leaves {
      set parent [driver_of $leaf]
      if { $parent != "NULL" && $parent != $gate && [lsearch $cells $parent] < 0 } {
        lappend cells $parent
      }
    }
  }
  foreach inst $cells {
    to_rvt $inst
  }
  puts "Clock ECO: column $column, [llength $cells] cells on RVT ([llength $leaves] leaves)"
  incr swapped [llength $cells]
}
report_skew "after $swapped cells on RVT"
