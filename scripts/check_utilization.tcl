# Utilization and top channels of a level's final layout, from its DEF read
# with the LEFs. The placed floorplan has its own CI check
# (check_floorplan.tcl), whose conventions this one follows.

source [file join [file dirname [info script]] check_common.tcl]

set platform [check_input CHECK_PLATFORM]
set level [check_input CHECK_LEVEL name]
set def [check_input CHECK_DEF]
set config_file [check_input CHECK_CONFIG]
if { $level == "topo_sector" } {
  set netlist_file [check_input CHECK_NETLIST]
}
set max_channel 12.0

# Settings of the level
set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

read_platform_lefs $platform
if { [info exists ::env(CHECK_LEFS)] } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}
proc area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

puts "check_utilization: $level, $def"
if { [llength [$block getRows]] == 0 } {
  result 0 rows "no rows in $def, so there is no core"
  puts "check_utilization: $failures failed"
  exit 1
}
# The core is the box of the rows, as in the floorplan check
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [um [$box dx]] * [um [$box dy]] }]
}

# Final area by class
set areas [dict create logic 0.0 tap 0.0 spacer 0.0 macro 0.0]
set counts [dict create logic 0 tap 0 spacer 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    set class macro
  } elseif { $type == "CORE_WELLTAP" } {
    set class tap
  } elseif { $type == "CORE_SPACER" } {
    set class spacer
  } else {
    set class logic
  }
  dict set areas $class [expr { [dict get $areas $class] + [area $master] }]
  dict incr counts $class
}

# Partition: utilization at start and at the end
if { $level == "topo_sector" } {
  set target [expr { [dict exists $settings CORE_UTILIZATION] ? [dict get $settings CORE_UTILIZATION] : "" }]
  set start_area 0.0
  set start_cells 0
  set netlist [open $netlist_file]
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell] } {
      set master [$db findMaster $cell]
      if { $master != "NULL" } {
        set start_area [expr { $start_area + [area $master] }]
        incr start_cells
      }
    }
  }
  close $netlist
  if { $target == "" } {
    result 0 start_utilization "CORE_UTILIZATION is not set in $config_file"
  } elseif { $start_cells == 0 } {
    result 0 start_utilization "no cells read from $netlist_file"
  } else {
    set start [expr { 100.0 * $start_area / $core_area }]
    result [expr { abs($start - $target) <= 1.0 }] start_utilization \
      [format "%.2f%% (%d cells and macros of %s, %.1f um2, over the final core of %.1f um2), target %s%% +- 1" \
        $start $start_cells [file tail $netlist_file] $start_area $core_area $target]
  }
  set final_area [expr { [dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro] }]
  puts [format "check_utilization: final %.2f%% of the core: %d standard cells %.1f um2, %d taps %.1f um2,\
    %d macros %.1f um2 over %.1f um2; %d fill and decap cells (%.1f um2) left out" \
    [expr { 100.0 * $final_area / $core_area }] \
    [dict get $counts logic] [dict get $areas logic] [dict get $counts tap] [dict get $areas tap] \
    [dict get $counts macro] [dict get $areas macro] $core_area [dict get $counts spacer] [dict get $areas spacer]]
}

# Top: channels along the spine, between sectors and out to the core edge
if { $level == "topo_top" } {
  set sectors {}
  foreach number {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_sector$number]
    if { $inst == "NULL" || ![[$inst getMaster] isBlock] } {
      result 0 sectors "u_sector$number is not a placed block"
    } else {
      dict set sectors $number [$inst getBBox]
    }
  }
  if { [dict size $sectors] == 8 } {
    set channels {}
    foreach row {{0 1 2 3} {4 5 6 7}} {
      set first [dict get $sectors [lindex $row 0]]
      set last [dict get $sectors [lindex $row end]]
      lappend channels [list "core edge to u_sector[lindex $row 0]" [$core xMin] [$first xMin] $first $first]
      foreach west [lrange $row 0 2] east [lrange $row 1 3] {
        set west_box [dict get $sectors $west]
        set east_box [dict get $sectors $east]
        lappend channels [list "u_sector$west to u_sector$east" [$west_box xMax] [$east_box xMin] $west_box $east_box]
      }
      lappend channels [list "u_sector[lindex $row end] to core edge" [$last xMax] [$core xMax] $last $last]
    }

    # A cell in a channel means that rows were left there. Cells of the
    # spine and of the die margin lie outside every channel box.
    foreach channel $channels {
      lassign $channel name from to west_box east_box
      set width [um [expr { $to - $from }]]
      set y_min [expr { max([$west_box yMin], [$east_box yMin]) }]
      set y_max [expr { min([$west_box yMax], [$east_box yMax]) }]
      set inside 0
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] } { continue }
        set box [$inst getBBox]
        if { [$box xMax] > $from && [$box xMin] < $to && [$box yMax] > $y_min && [$box yMin] < $y_max } {
          incr inside
        }
      }
      set floor [expr { [string match "*core edge*" $name] ? -0.001 : 0.0 }]
      result [expr { $width > $floor && $width <= $max_channel && $inside == 0 }] channel \
        [format "%s %.3f um, %.0f at most, %d cells inside" $name $width $max_channel $inside]
    }
  }
  set spine_area [expr { [dict get $areas logic] + [dict get $areas tap] }]
  puts [format "check_utilization: top rows %.2f%% used: %d standard cells %.1f um2 and %d taps %.1f um2\
    over %.1f um2 of rows; %d fill and decap cells (%.1f um2) and the sectors left out" \
    [expr { 100.0 * $spine_area / $row_area }] [dict get $counts logic] [dict get $areas logic] \
    [dict get $counts tap] [dict get $areas tap] $row_area [dict get $counts spacer] [dict get $areas spacer]]
}

puts "check_utilization: $failures failed"
exit [expr { $failures ? 1 : 0 }]
