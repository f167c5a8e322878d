# Read-back of a level's hand-off netlist with its SPEF or one mode's SDC (sta)
#   CHECK_PLATFORM=... CHECK_LEVEL=... CHECK_CORNER=SS|TT|FF CHECK_NETLIST=...
#   [CHECK_LIBS=...] [CHECK_SPEF=...] [CHECK_SDC=...] sta -no_init -exit check_views.tcl
source [file join [file dirname [info script]] check_common.tcl]

set platform [check_input CHECK_PLATFORM]
set level [check_input CHECK_LEVEL value]
set corner [check_input CHECK_CORNER value]
set netlist [check_input CHECK_NETLIST]
set extra_libs {}
if { [info exists ::env(CHECK_LIBS)] && $::env(CHECK_LIBS) != "" } {
  set extra_libs [check_input CHECK_LIBS]
}
set spef ""
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  set spef [check_input CHECK_SPEF]
}
set sdc ""
if { [info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) != "" } {
  set sdc [check_input CHECK_SDC]
}
if { $spef == "" && $sdc == "" } {
  puts "FAIL input neither CHECK_SPEF nor CHECK_SDC is set"
  exit 1
}

# Design
read_corner_libraries $platform $corner
foreach library $extra_libs {
  read_liberty $library
}
read_verilog $netlist

# A cell without a library would link as a black box, with no pins to
# annotate or constrain, so any warning here fails the read
set link_failed [with_output_to_variable link_messages [list catch [list link_design $level] ::read_error]]
set link_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $link_messages]
if { $link_failed || [llength $link_warnings] } {
  foreach line [lrange $link_warnings 0 9] {
    puts "check_views: $line"
  }
  puts "FAIL link $level from [file tail $netlist]: [llength $link_warnings] warnings[expr { $link_failed ? ", $::read_error" : "" }]"
  exit 1
}

# The net of a driver pin or port: "" when it is unconnected, and NULL when
# the name is no pin or port of the netlist
proc net_of { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $name]
  }
  if { [llength $pin] == 0 } {
    return NULL
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "NULL" } {
    return ""
  }
  return $net
}

proc has_load { net } {
  expr { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
         [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0 }
}

# Every net with a driver and a load must be in the SPEF. A driver whose net
# has no load (an unused output, say) has no wire, so the SPEF may leave it
# out.
if { $spef != "" } {
  # with_output_to_variable runs its body in a proc of its own, so the
  # command is given as a list with the path already in it
  set read_failed [with_output_to_variable spef_messages [list catch [list read_spef $spef] ::read_error]]
  if { $read_failed } {
    puts "FAIL spef_read $level $corner: $::read_error"
    exit 1
  }
  set spef_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_messages]
  foreach line [lrange $spef_warnings 0 19] {
    puts "check_views: $line"
  }
  result [expr { [llength $spef_warnings] == 0 }] spef_read \
    "$level $corner: [llength $spef_warnings] warnings reading [file tail $spef]"

  # The report lists the unannotated drivers after its first total and the
  # partly annotated ones after its second, each of those with its
  # unreached loads indented one step further
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set unannotated ""
  set partial ""
  set listed {}
  set partial_names {}
  foreach line [split $report "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers} $line -> unannotated] } {
      set section listed
    } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial] } {
      set section partial_names
    } elseif { [regexp {^ (\S.*)$} $line -> name] && [info exists section] } {
      lappend $section [string trim $name]
    }
  }
  if { $unannotated == "" || $partial == "" || [llength $listed] != $unannotated ||
       [llength $partial_names] != $partial } {
    puts "FAIL spef_nets $level $corner: the annotation report has no totals"
    exit 1
  }
  set missing {}
  set unloaded 0
  foreach name $listed {
    set net [net_of $name]
    if { $net == "NULL" } {
      lappend missing "$name (not in the netlist)"
    } elseif { $net == "" } {
      incr unloaded
    } elseif { [has_load $net] } {
      lappend missing [get_full_name $net]
    } else {
      incr unloaded
    }
  }
  set driven 0
  foreach net [get_nets *] {
    if { [has_load $net] } {
      incr driven
    }
  }
  foreach name [lrange $missing 0 49] {
    puts "check_views: $level $corner net without parasitics: $name"
  }
  foreach name [lrange $partial_names 0 19] {
    puts "check_views: $level $corner partly annotated: $name"
  }
  result [expr { [llength $missing] == 0 && $partial == 0 }] spef_nets \
    "$level $corner: [llength $missing] loaded nets unannotated, $partial partly annotated, of $driven loaded nets ($unloaded drivers without a load or a net left out)"
}

# Constraints of one mode: every warning while reading is a constraint that
# matched nothing or was dropped
if { $sdc != "" } {
  set read_failed [with_output_to_variable sdc_messages [list catch [list read_sdc $sdc] ::read_error]]
  set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_messages]
  if { $read_failed } {
    lappend sdc_warnings "Error: $::read_error"
  }
  foreach line $sdc_warnings {
    puts "check_views: $line"
  }
  set clocks [llength [all_clocks]]
  result [expr { [llength $sdc_warnings] == 0 && $clocks > 0 }] sdc_read \
    "$level [file tail $sdc]: [llength $sdc_warnings] warnings or errors, $clocks clocks"
}

if { $failures } {
  exit 1
}
