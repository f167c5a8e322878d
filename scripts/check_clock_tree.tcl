# Clock skew and insertion delay of one level at one corner (sta)

source [file join [file dirname [info script]] check_common.tcl]

set platform [check_input CHECK_PLATFORM]
set level [check_input CHECK_LEVEL name]
set corner [check_input CHECK_CORNER name]
set netlist [check_input CHECK_NETLIST]
set spef [check_input CHECK_SPEF]
set sdc [check_input CHECK_SDC]
set parasitics [check_input CHECK_PARASITICS name]
set result_file [check_input CHECK_RESULT name]
if { $parasitics ni {extracted estimated case} } {
  puts "FAIL input CHECK_PARASITICS is $parasitics, not extracted, estimated or case"
  exit 1
}

read_corner_libraries $platform $corner
if { [info exists ::env(CHECK_LIBS)] } {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
}
read_verilog $netlist
link_design $level

# The SDC's port loads change the port nets, which are timed wrongly until
# their SPEF is read again, so the SPEF is read on both sides of the SDC.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

puts "check_clock_tree: $level at $corner ([corner_name $corner]), $netlist, $sdc"
puts "check_clock_tree: parasitics $parasitics, $spef"
if { $parasitics == "estimated" } {
  puts "check_clock_tree: note: no extracted parasitics, so wires are placement estimates"
}
set annotation [annotation_counts]
if { [llength $annotation] == 3 } {
  lassign $annotation unannotated loaded partial
  result [expr { $loaded == 0 }] parasitics \
    "$level $corner: $unannotated drivers without parasitics, $loaded of them with loads, $partial partly annotated"
} else {
  result 0 parasitics "$level $corner: the annotation report could not be read"
}

# Late arrivals of the rising edge at each clock pin, with the derates of the
# SDC. Skew is the latest less the earliest register. Clock pins of SRAMs
# and sectors are listed, but not judged.
set rows {}
set measured 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set bound [expr { max(0.05 * $period, 30.0) }]
  set falling [llength [all_registers -fall_clock $name -clock_pins]]
  if { $falling > 0 } {
    result 0 skew "$level $corner $name: $falling registers on the falling edge, which this check does not measure"
  }

  set arrivals {}
  set named {}
  set macro_arrivals {}
  set unreached 0
  foreach pin [all_registers -rise_clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    # SRAMs and sectors are timed as registers, but only standard cells
    # count here
    set macro [expr { ![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]] }]
    # A block's view lists each clock pin under every clock
    if { $macro && $name ni [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }] } {
      continue
    }
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      incr unreached
    } elseif { $macro } {
      lappend macro_arrivals $arrival
    } else {
      lappend arrivals $arrival
      lappend named [list $arrival [get_full_name $pin]]
    }
  }
  if { [llength $macro_arrivals] } {
    puts [format "check_clock_tree: %s %s %s: %d SRAM or sector clock pins from %.1f to %.1f ps (not judged)" \
      $level $corner $name [llength $macro_arrivals] \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  if { [llength $arrivals] == 0 } {
    puts "check_clock_tree: $level $corner $name: no registers at this level"
    lappend rows [list $level $corner $name 0 "" "" "" "" $bound none [llength $macro_arrivals] $parasitics]
    continue
  }

  incr measured
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
  set skew [expr { $latest - $earliest }]
  set ok [expr { $skew <= $bound && $unreached == 0 }]
  result $ok skew [format "%s %s %s: %.1f ps over %d registers (earliest %.1f, latest %.1f, mean insertion %.1f), bound %.1f ps%s" \
    $level $corner $name $skew [llength $arrivals] $earliest $latest $mean $bound \
    [expr { $unreached ? ", $unreached clock pins without an arrival" : "" }]]
  set named [lsort -real -index 0 $named]
  puts [format "check_clock_tree: %s %s %s: earliest at %s, latest at %s" $level $corner $name \
    [lindex $named 0 1] [lindex $named end 1]]
  lappend rows [list $level $corner $name [llength $arrivals] $earliest $latest $mean $skew $bound \
    [expr { $ok ? "PASS" : "FAIL" }] [llength $macro_arrivals] $parasitics]
}
if { $measured == 0 } {
  result 0 skew "$level $corner: no clock reaches a register"
}

set out [open $result_file w]
foreach row $rows {
  puts $out [join $row "\t"]
}
close $out

puts "check_clock_tree: $failures failed"
exit [expr { $failures ? 1 : 0 }]
