# Scan chains by location after global placement
# Chain 0 holds the link_clk flops, chains 1 to 7 the core_clk flops. At the
# top the chains already run through the sectors, from scan_in to the last
# sector's scan_out, and the top's own core_clk flops are added at their end.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock nets are large, so each net's port is looked up once
proc clock_port { net } {
  global clock_ports
  set key [$net getName]
  if { ![info exists clock_ports($key)] } {
    set clock_ports($key) [trace_clock $net]
  }
  return $clock_ports($key)
}

# Follow a clock net back through buffers, inverters and clock gates to its port
proc trace_clock { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        set next [$iterm getNet]
        break
      }
    }
    if { $next == "" } {
      return ""
    }
    set net $next
  }
  return ""
}

proc inst_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc inst_y { inst } {
  return [lindex [$inst getLocation] 1]
}

proc distance { inst x y } {
  lassign [$inst getLocation] inst_x inst_y
  return [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
}

# Serpentine order through bands of the given height
proc serpentine { insts band } {
  set keyed {}
  foreach inst $insts {
    set row [expr { int([inst_y $inst] / $band) }]
    set x [inst_x $inst]
    if { $row % 2 } {
      set x [expr { -$x }]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops by clock
set link_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    link_clk { lappend link_flops $inst }
    core_clk { lappend core_flops $inst }
    default {
      utl::error FLW 131 "[$inst getName] is clocked from '$port', not a sector clock"
    }
  }
}

set through_sectors [expr { [info exists ::env(SCAN_THROUGH_SECTORS)] && $::env(SCAN_THROUGH_SECTORS) }]
if { $through_sectors && [llength $link_flops] } {
  utl::error FLW 134 "[llength $link_flops] top flops on link_clk; chain 0 must stay within the sectors"
}

# Chain 0 is all link_clk flops. In a sector the core_clk flops are cut into
# seven chains of equal length in vertical slices, each a serpentine. At the
# top the spine is long and flat and both ends of every chain are at its west
# end (sector 4 and the scan pins), so the chains are horizontal bands, each
# running east in its lower half and back west in its upper half.
set chain_count $::env(SCAN_CHAINS)
set core_chains [expr { $chain_count - 1 }]
set band [expr { round(5.4 * $dbu) }]
set chains [list [serpentine $link_flops $band]]

proc by_coordinate { insts index } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] $index] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

if { $through_sectors } {
  set sorted [by_coordinate $core_flops 1]
} else {
  set sorted [by_coordinate $core_flops 0]
}
set per_chain [expr { int(ceil([llength $sorted] / double($core_chains))) }]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set part [lrange $sorted [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
  if { $through_sectors } {
    set half [expr { [llength $part] / 2 }]
    set outward [by_coordinate [lrange $part 0 [expr { $half - 1 }]] 0]
    set back [lreverse [by_coordinate [lrange $part $half end] 0]]
    lappend chains [concat $outward $back]
  } else {
    lappend chains [serpentine $part $band]
  }
}

# No chain may end on a synchronizer's first stage, whose output the
# crossing check then sees at a port. Such a flop moves one place back.
proc first_stage { inst } {
  return [string match *stage1* [$inst getName]]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 132 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops [lindex $chains $chain]
  set length [llength $flops]
  if { $length == 0 && $through_sectors } {
    continue
  }
  if { $length == 0 } {
    utl::error FLW 133 "scan chain $chain is empty"
  }
  # The chain runs towards its scan_out pin
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set pin_box [$out_port getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { [distance [lindex $flops 0] $pin_x $pin_y] < [distance [lindex $flops end] $pin_x $pin_y] } {
    set flops [lreverse $flops]
  }

  set last [expr { $length - 1 }]
  while { $last > 0 && [first_stage [lindex $flops $last]] } {
    incr last -1
  }
  if { $last != $length - 1 } {
    set flops [concat [lrange $flops 0 [expr { $last - 1 }]] \
      [lrange $flops [expr { $last + 1 }] end] [list [lindex $flops $last]]]
  }

  if { $through_sectors } {
    # The port's old net, from the last sector's scan_out, becomes the
    # start of the top's own part of the chain. It keeps no port's name, or
    # a Verilog writer would join it to the port again.
    set previous [$out_port getNet]
    $out_port disconnect
    $previous rename "scan_chain_top_$chain"
  } else {
    set previous [port_net $block "scan_in\[$chain\]"]
  }
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output was tied low in the netlist
  set tie_net [$out_port getNet]
  if { $tie_net != "NULL" } {
    $out_port disconnect
    if { [llength [$tie_net getBTerms]] == 0 } {
      foreach iterm [$tie_net getITerms] {
        if { [$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1 } {
          odb::dbInst_destroy [$iterm getInst]
          break
        }
      }
      if { [llength [$tie_net getITerms]] == 0 } {
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $out_port connect $previous

  # The port was tied low when the port buffers went in, so it gets its own
  set pin_box [$out_port getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$previous getName] \
    -location [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain

  if { $chain == 0 } { set clock link_clk } else { set clock core_clk }
  puts $report "chain $chain $clock $length [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report
eliminate_dead_logic
puts "Scan chains: [llength $link_flops] link_clk flops, [llength $core_flops] core_clk flops"
