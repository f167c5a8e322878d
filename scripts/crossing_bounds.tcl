# Launch and capture clocks of every path that a crossing bound covers (sta)

source [file join [file dirname [info script]] check_common.tcl]

set platform [check_input CHECK_PLATFORM]
set level [check_input CHECK_LEVEL name]
set mode [check_input CHECK_MODE name]
set netlist [check_input CHECK_NETLIST]
set sdc [check_input CHECK_SDC]
set result_file [check_input CHECK_RESULT name]
set extra_libs {}
if { [info exists ::env(CHECK_LIBS)] } {
  set extra_libs $::env(CHECK_LIBS)
}
foreach library $extra_libs {
  if { ![file readable $library] } {
    puts "FAIL crossing_bounds $level $mode: Liberty $library does not exist"
    exit 1
  }
}

# Only the connections matter here, so one corner serves every mode. The
# clock gates pass the clock whatever scan_en holds (check_common.tcl), so
# that every register has its clock in the shift mode too.
read_corner_libraries $platform SS 1
foreach library $extra_libs {
  read_liberty $library
}
read_verilog $netlist
link_design $level
read_sdc $sdc

puts "crossing_bounds: $level $mode, $netlist, $sdc"

# Pins that the bounds name
set first_stages [get_pins -quiet -hierarchical *stage1*/D]
set reset_pins {}
if { $level == "topo_top" } {
  set reset_pins [get_pins -quiet -hierarchical {*u_sector*/core_rst_n *u_sector*/link_rst_n}]
}
set group_of {}
foreach pin $first_stages {
  regsub {[./]stage1[^/]*/D$} [get_full_name $pin] "" group
  dict set group_of [get_full_name $pin] $group
}
foreach pin $reset_pins {
  dict set group_of [get_full_name $pin] "u_sector*/[file tail [get_full_name $pin]]"
}
set first_count [llength $first_stages]
puts "crossing_bounds: $first_count first stages, [llength $reset_pins] sector reset pins"
if { $first_count == 0 } {
  puts "FAIL crossing_bounds $level $mode: no pin matches *stage1*/D"
  exit 1
}
if { $level == "topo_top" && [llength $reset_pins] != 16 } {
  puts "FAIL crossing_bounds $level $mode: [llength $reset_pins] sector reset pins, not 16"
  exit 1
}

# Capture clocks, from the register's clock pin or, for a sector's reset
# pin, from the check in its view
proc clock_names { clocks } {
  lsort -unique [lmap clock $clocks { get_name $clock }]
}

set capture {}
foreach pin $reset_pins {
  dict set capture [get_full_name $pin] {}
}
foreach pin $first_stages {
  set name [get_full_name $pin]
  set clocks {}
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
    lappend clocks {*}[clock_names [get_property $clock_pin clocks]]
  }
  dict set capture $name [lsort -unique $clocks]
  if { [llength $clocks] == 0 } {
    result 0 capture "$level $mode: $name has no clock at its register's clock pin"
  }
}

# Every path into those pins. Paths under set_max_delay are still found (in
# the group "path delay"), but a set_false_path on one would hide it, so each
# pin's startpoints are also taken from its fan-in below and must all have
# been met here.
set limit 1000
set all_pins [concat $first_stages $reset_pins]
if { [catch {
  set path_ends [find_timing_paths -to $all_pins -path_delay max -unconstrained \
    -group_path_count 1000000 -endpoint_path_count $limit -unique_paths_to_endpoint]
} message] } {
  puts "FAIL crossing_bounds $level $mode: the path search stopped: $message"
  exit 1
}

proc start_key { pin } {
  if { [$pin is_top_level_port] } {
    return "port [get_full_name $pin]"
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

set paths {}
set per_end {}
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set launch [expr { $start_clock == "NULL" ? "" : [get_name $start_clock] }]
  if { [dict get $capture $end] == {} && $end_clock != "NULL" } {
    dict set capture $end [get_name $end_clock]
  }
  lappend paths [list $end [start_key $start] [get_full_name $start] $launch]
  dict incr per_end $end
}
dict for {end count} $per_end {
  if { $count >= $limit } {
    result 0 search "$level $mode: $end has $count paths, the search's limit, so some may be missing"
  }
}

# Classes
proc path_class { start_key launch captures } {
  if { [string match "port *" $start_key] && $launch == "" } {
    return port
  }
  if { $launch == "" } {
    return unclocked
  }
  if { $launch in $captures } {
    return same_clock
  }
  return crossing
}

set rows {}
set found {}
set same_clock 0
set unclassified 0
set register_resets 0
foreach path $paths {
  lassign $path end key start launch
  set group [dict get $group_of $end]
  set captures [dict get $capture $end]
  set class [path_class $key $launch $captures]
  set launch_name [expr { $launch == "" ? "none" : $launch }]
  if { [string match "port *" $key] } {
    set launch_name [expr { $launch == "" ? $key : "$key on $launch" }]
  }
  set row [list $group $mode [join $captures ,] $launch_name $class]
  dict lappend rows $row $end
  dict set found $end $key $launch 1
  switch $class {
    same_clock {
      incr same_clock
      puts "crossing_bounds: same clock $launch: $start -> $end"
    }
    unclocked {
      incr unclassified
      puts "crossing_bounds: no launch clock: $start -> $end"
    }
  }
  if { [string match u_sector*/* $group] && $class != "port" } {
    incr register_resets
    puts "crossing_bounds: sector reset pin reached from $start ($launch_name)"
  }
}

# Fan-in of each pin, so that no launch was left out of the search
set missed 0
set missed_same 0
set unreached 0
foreach pin $all_pins {
  set end [get_full_name $pin]
  if { ![dict exists $found $end] } {
    puts "crossing_bounds: no path reaches $end"
    incr unreached
  }
  foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
    if { [$start is_top_level_port] } {
      set key "port [get_full_name $start]"
      if { ![dict exists $found $end $key] } {
        puts "crossing_bounds: missed $key -> $end"
        incr missed
      }
      continue
    }
    set key [get_full_name [get_cells -of_objects $start]]
    set clocks [clock_names [get_property $start clocks]]
    if { [llength $clocks] == 0 && ![dict exists $found $end $key] } {
      puts "crossing_bounds: missed $key without a clock -> $end"
      incr missed
    }
    foreach clock $clocks {
      if { ![dict exists $found $end $key $clock] } {
        puts "crossing_bounds: missed $key on $clock -> $end"
        incr missed
        if { $clock in [dict get $capture $end] } {
          incr missed_same
        }
      }
    }
  }
}

# Table
set out [open $result_file w]
puts [format "%-40s %-6s %-9s %-20s %-11s %9s %6s" group mode capture launch class endpoints paths]
foreach row [lsort [dict keys $rows]] {
  set ends [dict get $rows $row]
  lassign $row group row_mode captures launch class
  set line [list $group $row_mode [expr { $captures == "" ? "none" : $captures }] $launch $class \
    [llength [lsort -unique $ends]] [llength $ends]]
  puts [format "%-40s %-6s %-9s %-20s %-11s %9d %6d" {*}$line]
  puts $out [join [linsert $line 0 $level] "\t"]
}
close $out

set summary [format "%d same clock, %d paths into %d pins, %d pins without a path, %d without a launch clock, %d launches missed by the search (%d on the capture clock)" \
  $same_clock [llength $paths] [llength $all_pins] $unreached $unclassified $missed $missed_same]
if { [llength $reset_pins] } {
  append summary ", $register_resets from a register into a sector reset pin"
}
set ok [expr { $failures == 0 && $same_clock == 0 && $unreached == 0 && $unclassified == 0 &&
  $register_resets == 0 && $missed == 0 }]
puts "[expr { $ok ? "PASS" : "FAIL" }] crossing_bounds $level $mode: $summary"
exit [expr { $ok ? 0 : 1 }]
