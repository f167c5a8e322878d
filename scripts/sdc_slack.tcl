# Worst slack per clock and per port group of a level's routed netlist with
# its parasitics under one mode's constraints, for comparing the source and
# the resolved constraints of the hand-off (openroad)
#   CHECK_PLATFORM=... CHECK_LEVEL=... CHECK_CORNER=SS|TT|FF CHECK_NETLIST=...
#   [CHECK_LIBS=...] [CHECK_LEFS=...] CHECK_SPEF=... CHECK_SDC=... CHECK_SDC_KIND=source|resolved
#   CHECK_RESULT=... openroad -no_init -exit sdc_slack.tcl
#
# The source constraints are read as sign-off reads them once the tree is
# built. The resolved ones must stand alone: a file that sources anything
# or calls the mean-arrival helper fails before it is read.
source [file join [file dirname [info script]] check_common.tcl]

set platform [check_input CHECK_PLATFORM]
set level [check_input CHECK_LEVEL value]
set corner [check_input CHECK_CORNER value]
set netlist [check_input CHECK_NETLIST]
set spef [check_input CHECK_SPEF]
set sdc [check_input CHECK_SDC]
set kind [check_input CHECK_SDC_KIND value]
set result_file [check_input CHECK_RESULT value]
set extra_libs {}
if { [info exists ::env(CHECK_LIBS)] && $::env(CHECK_LIBS) != "" } {
  set extra_libs [check_input CHECK_LIBS]
}
set extra_lefs {}
if { [info exists ::env(CHECK_LEFS)] && $::env(CHECK_LEFS) != "" } {
  set extra_lefs [check_input CHECK_LEFS]
}
if { $kind ni {source resolved} } {
  puts "FAIL input CHECK_SDC_KIND is $kind, neither source nor resolved"
  exit 1
}

if { $kind == "resolved" } {
  set file [open $sdc r]
  set text [read $file]
  close $file
  set uses [regexp -all -inline -line {^(?!\s*#).*(?:\msource\M|at_mean_arrival|mean_clock_arrival|clock_arrival::).*$} $text]
  foreach line [lrange $uses 0 4] {
    puts "check_views: [file tail $sdc]: $line"
  }
  result [expr { [llength $uses] == 0 }] sdc_alone \
    "$level [file tail $sdc]: [llength $uses] lines source a file or call the mean-arrival helper"
  if { [llength $uses] } {
    exit 1
  }
}

# As in sign-off's session, the cells come with their LEF, so that the
# helper knows the SRAMs and the sectors for macros and leaves them out of
# the clock's sinks, and the clock gate passes the clock with scan_en held
# at 1 (read_corner_libraries in check_common.tcl)
read_platform_lefs $platform
foreach lef $extra_lefs {
  read_lef $lef
}
read_corner_libraries $platform $corner 1
foreach library $extra_libs {
  read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $spef
if { $kind == "source" } {
  set ::clock_tree_built 1
}
set read_failed [with_output_to_variable sdc_messages [list catch [list read_sdc $sdc] ::read_error]]
set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_messages]
if { $read_failed } {
  lappend sdc_warnings "Error: $::read_error"
}
foreach line $sdc_warnings {
  puts "check_views: $line"
}
if { $kind == "resolved" && [llength [info commands at_mean_arrival]] } {
  lappend sdc_warnings "the mean-arrival helper is defined after reading"
}
result [expr { [llength $sdc_warnings] == 0 }] sdc_read \
  "$level [file tail $sdc] ($kind): [llength $sdc_warnings] warnings or errors"
set propagated [llength [lsearch -all -inline [lmap clock [all_clocks] { get_property $clock is_propagated }] 1]]
puts "check_views: $level [file tail $sdc] ($kind): $propagated of [llength [all_clocks]] clocks propagated"

# Worst slack of the paths captured by each clock, and of the paths from
# each input bus or to each output bus
proc worst { side args } {
  set path [lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
  if { $path == "" || [get_property $path slack] == "INF" } {
    return none
  }
  set slack [get_property $path slack]
  if { ![string is double -strict $slack] } {
    return none
  }
  return [format %.1f $slack]
}

set rows {}
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set figures {}
  foreach side {max min} {
    set slack [worst $side -to [get_clocks $clock]]
    lappend rows [list clock $clock $side $slack]
    lappend figures "[expr { $side == "max" ? "setup" : "hold" }] $slack ps"
  }
  puts "check_views: $level [file tail $sdc] ($kind) at $corner, paths to $clock: [join $figures {, }]"
}
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name "" bus
  dict lappend groups [list [get_property $port direction] $bus] $name
}
foreach key [lsort [dict keys $groups]] {
  lassign $key direction bus
  set ports [get_ports [dict get $groups $key]]
  if { $direction == "input" } {
    set ends [list -from $ports]
  } else {
    set ends [list -to $ports]
  }
  foreach side {max min} {
    lappend rows [list $direction $bus $side [worst $side {*}$ends]]
  }
}
set file [open $result_file w]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
puts "check_views: $level [file tail $sdc] ($kind): [llength $rows] worst slacks written"
if { $failures } {
  exit 1
}
