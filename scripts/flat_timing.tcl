# Flat timing of the top with its eight sectors linked, one mode and one
# corner a session, in the timer that tools/flat_timing.mk names

source [file join [file dirname [info script]] check_common.tcl]

set platform [check_input CHECK_PLATFORM]
set corner [check_input CHECK_CORNER name]
set mode [check_input CHECK_MODE name]
set sdc [check_input CHECK_SDC]
set top_netlist [check_input CHECK_TOP_NETLIST]
set sector_netlist [check_input CHECK_SECTOR_NETLIST]
set top_spef [check_input CHECK_TOP_SPEF]
set sector_spef [check_input CHECK_SECTOR_SPEF]
set sector_parasitics [check_input CHECK_SECTOR_PARASITICS name]
set top_parasitics [check_input CHECK_TOP_PARASITICS name]
set clocks [check_input CHECK_CLOCKS name]
set result_file [check_input CHECK_RESULT name]
if { $sector_parasitics ni {extracted estimated case} || $top_parasitics ni {extracted estimated case} ||
     $clocks ni {propagated ideal} } {
  puts "FAIL input parasitics $sector_parasitics and $top_parasitics, or clocks $clocks, are not known values"
  exit 1
}
set parasitics "sector $sector_parasitics, top $top_parasitics"
corner_name $corner

puts "flat_timing: $mode at $corner ([corner_name $corner]), $sdc"
puts "flat_timing: top $top_netlist with $top_spef"
puts "flat_timing: sectors $sector_netlist with $sector_spef"
puts "flat_timing: parasitics of the $parasitics, clocks $clocks"
foreach {part kind} [list sectors $sector_parasitics top $top_parasitics] {
  if { $kind == "estimated" } {
    puts "flat_timing: note: no extracted parasitics in the $part, whose wires are placement estimates"
  }
}
if { $clocks == "ideal" } {
  puts "flat_timing: note: ideal clocks, so skew and insertion delay are left out"
}

# Time and memory of each step
set started [clock seconds]
proc progress { step } {
  global started
  set memory ""
  if { ![catch { open /proc/self/status r } status] } {
    foreach line [split [read $status] "\n"] {
      if { [regexp {^(VmRSS|VmHWM):\s+(\d+) kB} $line -> key kilobytes] } {
        dict set memory $key [format %.1f [expr { $kilobytes / 1048576.0 }]]
      }
    }
    close $status
  }
  set elapsed [expr { [clock seconds] - $started }]
  set line [format "flat_timing: %s after %d:%02d" $step [expr { $elapsed / 60 }] [expr { $elapsed % 60 }]]
  if { [llength [info commands sta::tag_count]] } {
    append line ", [sta::tag_count] path tags"
  }
  if { [dict size $memory] == 2 } {
    append line ", [dict get $memory VmRSS] GB, peak [dict get $memory VmHWM] GB"
  }
  puts $line
}

# The sector's Verilog module, not its Liberty view, stands for each sector
read_corner_libraries $platform $corner
read_verilog $sector_netlist
read_verilog $top_netlist
link_design topo_top

# Settings of the timer that its make include names, so that delays are
# calculated as at sign-off
if { [info exists ::env(CHECK_TIMER_SETTINGS)] && $::env(CHECK_TIMER_SETTINGS) != "" } {
  puts "flat_timing: timer settings: $::env(CHECK_TIMER_SETTINGS)"
  eval $::env(CHECK_TIMER_SETTINGS)
}

set linked 0
foreach number {0 1 2 3 4 5 6 7} {
  set inst [get_cells -quiet u_sector$number]
  if { [llength $inst] == 1 && [get_property $inst is_hierarchical] && [get_property $inst ref_name] == "topo_sector" } {
    incr linked
  }
}
result [expr { $linked == 8 }] link "$linked of 8 sectors linked from their netlist"
if { $linked != 8 } {
  puts "flat_timing: $failures failed"
  exit 1
}
progress linked

# Parasitics
# A net that leaves a sector is extracted in two halves, the sector's from
# its driver or loads to the pin and the top's from the pin on. The reader
# joins the halves at the sector pin only while both stay full networks, and
# a reduced half leaves the other side's pins unannotated. The sector's SPEF
# is therefore split into the nets on its ports, read in full, and the inner
# nets, reduced as they are read to save memory with eight sectors. The top's
# SPEF is read in full and never read again, since a second read drops the
# joined nets of every sector output.
proc split_spef { spef inner_file boundary_file } {
  set source [open $spef r]
  set inner [open $inner_file w]
  set boundary [open $boundary_file w]
  foreach channel [list $source $inner $boundary] {
    fconfigure $channel -buffersize 1048576
  }
  set line ""
  while { [gets $source line] >= 0 && ![string match {\*D_NET *} $line] } {
    puts $inner $line
    puts $boundary $line
  }
  set nets 0
  set port_nets 0
  while { [string match {\*D_NET *} $line] } {
    set lines [list $line]
    set on_port 0
    set line ""
    while { [gets $source line] >= 0 && ![string match {\*D_NET *} $line] } {
      if { [string match {\*P *} $line] } {
        set on_port 1
      }
      lappend lines $line
    }
    puts [expr { $on_port ? $boundary : $inner }] [join $lines "\n"]
    incr nets
    incr port_nets $on_port
  }
  foreach channel [list $source $inner $boundary] {
    close $channel
  }
  return [list $nets $port_nets]
}

set spef_stem [file rootname $result_file]
set sector_inner ${spef_stem}_sector_inner.spef
set sector_boundary ${spef_stem}_sector_ports.spef
lassign [split_spef $sector_spef $sector_inner $sector_boundary] nets port_nets
puts "flat_timing: sector SPEF split into $port_nets nets on ports and [expr { $nets - $port_nets }] inner nets"
result [expr { $nets > 0 && $port_nets > 0 }] sector_spef "$nets nets, $port_nets of them on the sector's ports"
read_spef $top_spef
foreach number {0 1 2 3 4 5 6 7} {
  read_spef -path u_sector$number $sector_boundary
  read_spef -reduce -path u_sector$number $sector_inner
}
file delete $sector_inner $sector_boundary
progress "parasitics read"

# Annotation
# A driver counts as loaded when its timing graph has a wire to a load pin
# or port anywhere in the hierarchy, since a sector output's own net ends at
# the sector pin.
proc wire_loads { pin } {
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] == "wire" } {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if { [regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially unannotated drivers\.(.*)$} $report \
        -> unannotated unannotated_list partial partial_list] } {
  set loaded {}
  foreach name [split [string trim $unannotated_list] "\n"] {
    set pin [get_pins -quiet [string trim $name]]
    if { [llength $pin] != 1 && [llength [get_ports -quiet [string trim $name]]] == 1 } {
      set pin [sta::get_port_pin [get_ports [string trim $name]]]
    }
    if { [llength $pin] != 1 } {
      lappend loaded "[string trim $name] (not found)"
    } elseif { [wire_loads $pin] > 0 } {
      lappend loaded [string trim $name]
    }
  }
  set partial_drivers {}
  foreach line [split $partial_list "\n"] {
    if { [regexp {^ (\S.*)$} $line -> name] } {
      lappend partial_drivers [string trim $name]
    }
  }
  if { [llength $partial_drivers] != $partial } {
    result 0 parasitics "the annotation report lists [llength $partial_drivers] partly annotated drivers and counts $partial"
  } else {
    result [expr { [llength $loaded] == 0 && $partial == 0 }] parasitics \
      "$unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated"
  }
  foreach {kind names} [list "without parasitics, with loads" $loaded "partly annotated" $partial_drivers] {
    if { [llength $names] } {
      puts "flat_timing: [llength $names] drivers $kind, first: [lrange $names 0 9]"
    }
  }
} else {
  result 0 parasitics "the annotation report could not be read"
}
progress "annotation checked"

# Constraints
# With propagated clocks the session reads the top's constraints as resolved
# on the top's own routed layout (make handoff): each port budget is taken
# from the register pin that the top's own session chose, as the budgets
# mean, and no mean arrival is taken over the linked sectors. The resolved
# constraints time the links from a sector's link_clk pin. In the linked
# design that is a module pin, which has no timing node of its own, and the
# router's timer refuses it as a reference pin. Inside the sector its net
# has one load, the first buffer of the sector's tree, whose arrival is the
# pin's plus the sector's wire to it; the session reads a copy of the
# constraints that names that leaf pin.
set sdc_file [open $sdc r]
set sdc_text [read $sdc_file]
close $sdc_file
set module_refs [regexp -all -inline {\-reference_pin \[get_pins (u_sector[^/\s\]]*)/(\w+)\]} $sdc_text]
set module_ports [lsort -unique [lmap {match inst port} $module_refs { set port }]]
if { $clocks == "propagated" && ![regexp -line {^set ::clock_tree_built 1$} $sdc_text] } {
  result 0 constraints "[file tail $sdc] is not resolved on a routed layout, so it would take the mean arrival over the linked sectors"
  puts "flat_timing: $failures failed"
  exit 1
}
set leaf_of {}
foreach port $module_ports {
  set loads {}
  foreach number {0 1 2 3 4 5 6 7} {
    set net [get_nets -quiet u_sector$number/$port]
    set leaves {}
    if { [llength $net] == 1 } {
      foreach pin [get_pins -quiet -of_objects $net] {
        if { ![get_property $pin is_hierarchical] && [get_property $pin direction] == "input" &&
             [string match u_sector$number/* [get_full_name $pin]] } {
          lappend leaves [string range [get_full_name $pin] [string length u_sector$number/] end]
        }
      }
    }
    lappend loads [lsort $leaves]
  }
  set leaf [lindex $loads 0]
  if { [llength $leaf] != 1 || [llength [lsort -unique $loads]] != 1 } {
    result 0 reference_pins "a sector's $port pin drives [llength $leaf] leaf loads inside the sector ($loads), not one"
    puts "flat_timing: $failures failed"
    exit 1
  }
  dict set leaf_of $port [lindex $leaf 0]
}
set flat_sdc [file rootname $result_file]_flat.sdc
set flat_text [regsub -all {(\-reference_pin \[get_pins u_sector[^/\s\]]*)/(\w+)\]} $sdc_text {\1/@@\2@@]}]
dict for {port leaf} $leaf_of {
  set flat_text [string map [list "/@@${port}@@\]" "/$leaf\]"] $flat_text]
}
set sdc_file [open $flat_sdc w]
puts -nonewline $sdc_file $flat_text
close $sdc_file
result [expr { ![string match *@@* $flat_text] }] reference_pins \
  "[expr { [llength $module_refs] / 3 }] reference pins on a sector's module pin, each named by the leaf load of its net:[join [lmap {port leaf} $leaf_of { string cat " $port as $leaf" }] ,]"
read_sdc $flat_sdc
if { $clocks == "propagated" } {
  set_propagated_clock [all_clocks]
}
progress "constraints read"

# Inside the sectors
# The top's constraints end at the sector pins, so the sector's own
# exceptions are restated for the linked sectors. The SRAM views are
# typical-only and get 10% either way. FIFO crossings keep the sector's bound
# and have no hold check. A raw reset is held to the whole 1.1 ns of the
# specification from the top's port to a sector's first stage, in place of
# the split between the levels.
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
set first_stages {}
foreach number {0 1 2 3 4 5 6 7} {
  lappend first_stages {*}[get_pins -quiet u_sector$number/*stage1*/D]
}
result [expr { [llength $first_stages] > 0 }] first_stages "[llength $first_stages] first synchronizer stages inside the sectors"
if { [llength $first_stages] == 0 } {
  puts "flat_timing: $failures failed"
  exit 1
}
foreach clock {link_clk core_clk} {
  set_max_delay 1100 -ignore_clock_latency -from [get_clocks $clock] -to $first_stages
  set_false_path -hold -from [get_clocks $clock] -to $first_stages
}
set_max_delay 1100 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}] -to $first_stages

# Every register inside the sectors must see a clock
set registers [all_registers -edge_triggered -cells]
set clocked [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -edge_triggered -cells -clock $clock] {
    dict set clocked [get_full_name $cell] 1
  }
}
result [expr { [llength $registers] > 0 && [dict size $clocked] == [llength $registers] }] clocked \
  "[dict size $clocked] of [llength $registers] registers reached by a clock"
unset clocked registers
progress "clocks checked"

# Worst slack and failing endpoints
# A path whose pins lie in more than one part (the top or one sector)
# crosses the hierarchy. The others are also timed by each level's own
# sign-off.
proc part_of { pin } {
  return [expr { [regexp {^(u_sector[0-7])/} [get_full_name $pin] -> part] ? $part : "top" }]
}

# A path of two points (a flop's output straight into the next scan input)
# gives its points as bare path objects, whose property the router's timer
# refuses, so their own pin method is asked instead
proc point_pin { point } {
  if { [catch { get_property $point pin } pin] } {
    set pin [$point pin]
  }
  return $pin
}

proc path_parts { path } {
  set parts {}
  foreach point [get_property $path points] {
    set part [part_of [point_pin $point]]
    if { $part ni $parts } {
      lappend parts $part
    }
  }
  return $parts
}

proc path_line { path } {
  return [format "%+.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set rows {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if { abs($worst) > 1e6 } {
    result 0 $check "$mode $corner: no constrained path"
    dict set rows $check [list $mode $corner $check none 0 0 FAIL]
    continue
  }
  progress "$check timed"

  set failing [dict create]
  set crossing 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if { [dict exists $failing $name] } { continue }
    dict set failing $name 1
    if { [part_of [get_property $path startpoint]] != [part_of $endpoint] } {
      incr crossing
    }
  }
  set ok [expr { $worst >= 0 }]
  result $ok $check [format "%s %s: WNS %.1f ps, %d failing endpoints (%d on paths across the hierarchy)" \
    $mode $corner $worst [dict size $failing] $crossing]
  dict set rows $check [list $mode $corner $check [format %.1f $worst] [dict size $failing] $crossing \
    [expr { $ok ? "PASS" : "FAIL" }]]
  if { !$ok } {
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -slack_max 0 -digits 1
  }
}

# Worst path through a sector pin, and worst paths that stay in one part
set boundary {}
foreach number {0 1 2 3 4 5 6 7} {
  lappend boundary {*}[get_pins u_sector$number/*]
}
foreach {check side} {setup max hold min} {
  if { [lindex [dict get $rows $check] 3] == "none" } {
    dict lappend rows $check none none none
    continue
  }
  set across [lindex [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] 0]
  set across_line none
  if { $across != "" } {
    set across_line [path_line $across]
  }
  puts "flat_timing: $check $mode $corner across the hierarchy: $across_line"
  foreach number {0 1 2 3 4 5 6 7} {
    set path [lindex [find_timing_paths -path_delay $side -through [get_pins u_sector$number/*] -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack] 0]
    puts "flat_timing: $check $mode $corner across u_sector$number: [expr { $path == "" ? "none" : [path_line $path] }]"
  }
  set inside {sector none top none}
  foreach count {200 5000} {
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      set parts [path_parts $path]
      set kind [expr { $parts == "top" ? "top" : "sector" }]
      if { [llength $parts] == 1 && [dict get $inside $kind] == "none" } {
        dict set inside $kind [path_line $path]
      }
    }
    if { "none" ni [dict values $inside] } { break }
  }
  puts "flat_timing: $check $mode $corner inside a sector: [dict get $inside sector]"
  puts "flat_timing: $check $mode $corner inside the top: [dict get $inside top]"
  dict lappend rows $check $across_line [dict get $inside sector] [dict get $inside top]
  progress "$check paths sorted"
}

set out [open $result_file w]
foreach row [dict values $rows] {
  puts $out [join [concat $row [list $parasitics $clocks]] "\t"]
}
close $out

puts "flat_timing: $failures failed"
exit [expr { $failures ? 1 : 0 }]
