# Flat timing of the top with its eight sectors linked, one mode and one
# corner a session (sta)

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

# The sector's Verilog module, not its Liberty view, stands for each sector
read_corner_libraries $platform $corner
read_verilog $sector_netlist
read_verilog $top_netlist
link_design topo_top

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

# Each net is reduced as it is read, to save memory with eight sectors. The
# delay calculator reduces every net the same way.
read_spef -reduce $top_spef
foreach number {0 1 2 3 4 5 6 7} {
  read_spef -reduce -path u_sector$number $sector_spef
}
if { $clocks == "propagated" } {
  set ::clock_tree_built 1
}
read_sdc $sdc
if { $clocks == "propagated" } {
  set_propagated_clock [all_clocks]
}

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

# The SDC's port loads are timed wrongly until the top's SPEF is read again
read_spef -reduce $top_spef

set annotation [annotation_counts]
if { [llength $annotation] == 3 } {
  lassign $annotation unannotated loaded partial
  result [expr { $loaded == 0 }] parasitics \
    "$unannotated drivers without parasitics, $loaded of them with loads, $partial partly annotated"
} else {
  result 0 parasitics "the annotation report could not be read"
}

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

# Worst slack and failing endpoints. A path whose ends lie in different
# sectors, or in a sector and the top, crosses the hierarchy. The others
# are also timed by each level's own sign-off.
proc part_of { pin } {
  return [expr { [regexp {^(u_sector[0-7])/} [get_full_name $pin] -> part] ? $part : "top" }]
}
set rows {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if { abs($worst) > 1e6 } {
    result 0 $check "$mode $corner: no constrained path"
    lappend rows [list $mode $corner $check none 0 0 FAIL $parasitics $clocks]
    continue
  }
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
  lappend rows [list $mode $corner $check [format %.1f $worst] [dict size $failing] $crossing \
    [expr { $ok ? "PASS" : "FAIL" }] $parasitics $clocks]
  if { !$ok } {
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -slack_max 0 -digits 1
  }
}

set out [open $result_file w]
foreach row $rows {
  puts $out [join $row "\t"]
}
close $out

puts "flat_timing: $failures failed"
exit [expr { $failures ? 1 : 0 }]
