# Floorplan and scan targets of a placed level, held to its DEF and settings

set failures 0
proc result { ok name detail } {
  global failures
  if { $ok } {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    result 0 setting "$name is not set in $::env(LAYOUT_CONFIG)"
    return ""
  }
  return [dict get $settings $name]
}

foreach name {LAYOUT_LEVEL LAYOUT_DEF LAYOUT_NETLIST LAYOUT_CONFIG LAYOUT_PLATFORM} {
  if { ![info exists ::env($name)] || ($name != "LAYOUT_LEVEL" && ![file exists $::env($name)]) } {
    puts "FAIL input $name is missing"
    exit 1
  }
}
set level $::env(LAYOUT_LEVEL)
set want_chains [expr { [info exists ::env(LAYOUT_CHAINS)] && $::env(LAYOUT_CHAINS) }]

# Settings of the level
set settings {}
set config [open $::env(LAYOUT_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

# Layout
set platform $::env(LAYOUT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
if { [info exists ::env(LAYOUT_LEFS)] } {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

# Utilization at start: the synthesized cells and macros over the core
set netlist_area 0.0
set netlist_cells 0
set netlist [open $::env(LAYOUT_NETLIST)]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell] } {
    set master [$db findMaster $cell]
    if { $master != "NULL" } {
      set netlist_area [expr { $netlist_area + [um [$master getWidth]] * [um [$master getHeight]] }]
      incr netlist_cells
    }
  }
}
close $netlist
# The core is the box of the rows in a DEF. A sector has rows from edge to
# edge; the top has them in the spine only, and its die is the reference.
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
if { $level == "topo_sector" } {
  set target [setting CORE_UTILIZATION]
  if { $netlist_cells == 0 || $target == "" } {
    result 0 utilization "no cells read from $::env(LAYOUT_NETLIST)"
  } else {
    set utilization [expr { 100.0 * $netlist_area / $core_area }]
    result [expr { abs($utilization - $target) <= 1.0 }] utilization \
      [format "%.2f%% at start (%d cells, %.1f um2 over %.1f um2), target %s%% +- 1" \
        $utilization $netlist_cells $netlist_area $core_area $target]
  }
  set aspect [expr { [um [$core dx]] / [um [$core dy]] }]
  result [expr { abs($aspect - 1.6) <= 0.03 }] aspect [format "core %.3f, target 1.6" $aspect]
} else {
  result [expr { $netlist_cells > 0 }] netlist "$netlist_cells cells read"
  set aspect [expr { [um [$die dx]] / [um [$die dy]] }]
  result [expr { abs($aspect - 3.0) <= 0.3 }] aspect [format "die %.3f, target about 3" $aspect]
}

# Macros and their keep-outs
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
foreach inst $macros {
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    result 0 halo "[$inst getName] has none"
    continue
  }
  result [expr { [um [$halo xMin]] >= $halo_x - 0.001 && [um [$halo yMin]] >= $halo_y - 0.001 &&
    [um [$halo xMax]] >= $halo_x - 0.001 && [um [$halo yMax]] >= $halo_y - 0.001 }] halo \
    [format "%s %.2f %.2f %.2f %.2f" [$inst getName] [um [$halo xMin]] [um [$halo yMin]] \
      [um [$halo xMax]] [um [$halo yMax]]]
}
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo_x * $dbu - 1 && [$row_box xMax] > [$box xMin] - $halo_x * $dbu + 1 &&
         [$row_box yMin] < [$box yMax] + $halo_y * $dbu - 1 && [$row_box yMax] > [$box yMin] - $halo_y * $dbu + 1 } {
      incr intruding
    }
  }
}
result [expr { $intruding == 0 }] keep_out "$intruding rows inside a macro's keep-out"

# The side of a macro that holds its signal pins, as placed
proc pin_side { inst } {
  set master [$inst getMaster]
  set xs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } { continue }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend xs [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
      }
    }
  }
  set xs [lsort -integer $xs]
  if { [llength $xs] == 0 || [lindex $xs end] - [lindex $xs 0] > [$master getWidth] / 4 } {
    return mixed
  }
  set west [expr { [lindex $xs 0] < [$master getWidth] / 2 }]
  if { [$inst getOrient] in {MY R180} } {
    set west [expr { !$west }]
  }
  return [expr { $west ? "west" : "east" }]
}

proc centre_x { inst } {
  set box [$inst getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
}

set die_centre [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
if { $level == "topo_sector" } {
  result [expr { [llength $macros] == 15 }] macros "[llength $macros] placed, 15 expected"
  set fifos {}
  foreach inst $macros {
    set name [$inst getName]
    set side [pin_side $inst]
    if { [regexp {(merge|feature)_b([01])_p[01]} $name -> kind bank] } {
      set expected [expr { $bank == 0 ? "east" : "west" }]
      set on_side [expr { $bank == 0 ? [centre_x $inst] < $die_centre : [centre_x $inst] > $die_centre }]
      result [expr { $side == $expected && $on_side }] orientation \
        "$name bank $bank, pins $side, towards the middle $expected"
    } elseif { [string match *fifo* $name] } {
      lappend fifos $inst
    } elseif { [string match *code_table* $name] } {
      result [expr { $side == "east" }] orientation "$name pins $side, east expected"
    }
  }
  if { [llength $fifos] == 2 } {
    set fifos [lsort -real -command {apply {{a b} { expr { [centre_x $a] < [centre_x $b] ? -1 : 1 } }}} $fifos]
    set west [lindex $fifos 0]
    set east [lindex $fifos 1]
    result [expr { [pin_side $west] == "west" && [pin_side $east] == "east" }] orientation \
      "FIFO pair back to back, pins [pin_side $west] and [pin_side $east]"
    set middle [expr { ([[$west getBBox] xMin] + [[$east getBBox] xMax]) / 2.0 }]
    result [expr { abs($middle - $die_centre) < 2 * $dbu && [$core yMax] - [[$west getBBox] yMax] < $dbu / 2 }] fifo_place \
      [format "pair centre %.2f um from the die centre, at the link edge" [um [expr { $middle - $die_centre }]]]
  } else {
    result 0 fifo_place "[llength $fifos] FIFO macros"
  }
} else {
  set sectors 0
  foreach inst $macros {
    set name [$inst getName]
    if { ![regexp {^u_sector([0-7])$} $name -> number] } { continue }
    incr sectors
    set expected [expr { $number < 4 ? "R0" : "MX" }]
    result [expr { [$inst getOrient] == $expected }] orientation "$name [$inst getOrient], $expected expected"
  }
  result [expr { $sectors == 8 }] macros "$sectors sectors placed, 8 expected"
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 2] east [lrange $row 1 3] {
      set gap [um [expr { [[[$block findInst u_sector$east] getBBox] xMin] -
        [[[$block findInst u_sector$west] getBBox] xMax] }]]
      result [expr { $gap > 0 && $gap <= 12.0 }] channel [format "u_sector%s to u_sector%s %.2f um, 12 at most" $west $east $gap]
    }
  }
}

# At the top the sorter, router and formatter sit at the east end of the spine
if { $level == "topo_top" } {
  foreach unit {u_sorter u_router u_formatter} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      if { [string match "${unit}.*" [$inst getName]] || [string match "${unit}/*" [$inst getName]] } {
        set sum [expr { $sum + [centre_x $inst] }]
        incr count
      }
    }
    if { $count == 0 } {
      result 0 east_end "no cells of $unit"
      continue
    }
    set share [expr { ($sum / $count - [$die xMin]) / double([$die dx]) }]
    result [expr { $share >= 0.67 }] east_end [format "%s: %d cells, mean at %.2f of the die width" $unit $count $share]
  }
}

# Pin sides
proc pin_box { bterm } {
  set box ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box $shape
    }
  }
  return $box
}

proc edge_of { box } {
  global die
  if { $box == "" } { return none }
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [$box xMin] == [$die xMin] } { return west }
  return inside
}

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } { continue }
  set edge [edge_of [pin_box $bterm]]
  if { $level == "topo_sector" } {
    set expected [expr { [string match link_* $name] ? "north" : "south" }]
  } elseif { [regexp {^link([0-7])_} $name -> number] } {
    set expected [expr { $number < 4 ? "north" : "south" }]
  } elseif { [string match out_* $name] } {
    set expected east
  } else {
    set expected any
  }
  incr counted
  if { $expected != "any" && $edge != $expected } {
    lappend wrong "$name:$edge"
  }
}
result [expr { [llength $wrong] == 0 && $counted > 0 }] pin_sides \
  "$counted signal pins, [llength $wrong] on a wrong edge [lrange $wrong 0 9]"

# At the top, each sector's link pins lie straight below or above the top's
if { $level == "topo_top" } {
  set misaligned 0
  set checked 0
  foreach inst $macros {
    if { ![regexp {^u_sector([0-7])$} [$inst getName] -> number] } { continue }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { ![string match link_data* $pin] && $pin != "link_valid" } { continue }
      set top_pin [$block findBTerm [regsub {^link_} $pin link${number}_]]
      if { $top_pin == "NULL" } { continue }
      set top_box [pin_box $top_pin]
      set sector_box [$iterm getBBox]
      incr checked
      if { $top_box == "" || abs(([$top_box xMin] + [$top_box xMax]) - ([$sector_box xMin] + [$sector_box xMax])) > 2 } {
        incr misaligned
      }
    }
  }
  result [expr { $checked == 8 * 129 && $misaligned == 0 }] link_pins \
    "$checked sector link pins, $misaligned not in line with the top's pin"
}

# Routing layers
set tech [$db getTech]
set max_layer [setting MAX_ROUTING_LAYER]
set expected_max [expr { $level == "topo_sector" ? "M6" : "M7" }]
result [expr { $max_layer == $expected_max }] routing_layer "MAX_ROUTING_LAYER $max_layer, $expected_max expected"
set max_level [[$tech findLayer $expected_max] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      set signal [expr { [[$bterm getNet] getSigType] ni {POWER GROUND} }]
      if { $signal && [$layer getRoutingLevel] > $max_level } {
        incr high
      }
      if { !$signal } {
        dict set supply_layers [$bterm getName] [$layer getName] 1
      }
    }
  }
}
result [expr { $high == 0 }] signal_pins "$high signal pin shapes above $expected_max"
set supply_layer [expr { $level == "topo_sector" ? "M6" : "M9" }]
foreach supply {VDD VSS} {
  set layers [expr { [info exists supply_layers] && [dict exists $supply_layers $supply] ?
    [dict keys [dict get $supply_layers $supply]] : {} }]
  result [expr { $layers == [list $supply_layer] }] supply_pins "$supply on {$layers}, $supply_layer expected"
}

# Scan flops and chains
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    lappend scan_flops $inst
  } elseif { [regexp {^(DFF|SDFL|DHL|DLL)} $master] } {
    incr plain
  }
}
result [expr { $plain == 0 && [llength $scan_flops] > 0 }] scan_flops \
  "[llength $scan_flops] scan flops, $plain other flops or latches"

# Follow a net forward through buffers and inverters to the pins it feeds
proc loads_through_buffers { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

# Clock nets are large, so each net's port is looked up once
proc clock_port { net } {
  global clock_ports
  if { $net == "NULL" } { return "" }
  set key [$net getName]
  if { ![info exists clock_ports($key)] } {
    set clock_ports($key) [trace_clock $net]
  }
  return $clock_ports($key)
}

proc trace_clock { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if { $input != "NULL" } {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# A chain from a net to the port scan_out[chain], through scan flops
proc trace_chain { net chain } {
  global scan_flops
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while { $net != "NULL" && $length <= [llength $scan_flops] } {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      if { [string match *dbBTerm* $load] } {
        if { [$load getName] == "scan_out\[$chain\]" } { set ended 1 }
      } elseif { [[$load getMTerm] getName] == "SI" } {
        set inst [$load getInst]
        incr length
        dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
        set last [$inst getName]
        set next [[$inst findITerm QN] getNet]
      }
    }
    if { $ended } { break }
    set net $next
  }
  return [list $ended $length [dict keys $clocks] $last]
}

# At the top each chain runs through the sectors in the order 0, 1, 2, 3,
# 7, 6, 5, 4 and then through the top's own flops, on chains 1 to 7 only
proc sector_path { chain } {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach number {0 1 2 3 7 6 5 4} {
    set found 0
    foreach load [loads_through_buffers $net] {
      if { ![string match *dbBTerm* $load] && [[$load getInst] getName] == "u_sector$number" &&
           [[$load getMTerm] getName] == "scan_in\[$chain\]" } {
        set found 1
      }
    }
    if { !$found } {
      return [list "NULL" "breaks before u_sector$number,"]
    }
    set net [[[$block findInst u_sector$number] findITerm "scan_out\[$chain\]"] getNet]
  }
  return [list $net "through sectors 0 1 2 3 7 6 5 4, then"]
}

if { $want_chains } {
  set chained 0
  set chain_count [setting SCAN_CHAINS]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    if { $level == "topo_top" } {
      lassign [sector_path $chain] net route
      lassign [trace_chain $net $chain] ended length clocks last
      set expected_clock [expr { $chain == 0 ? {} : "core_clk" }]
      set ok [expr { $net != "NULL" && $ended && $clocks == $expected_clock &&
        ($chain == 0 ? $length == 0 : $length > 0) }]
    } else {
      set port [$block findBTerm "scan_in\[$chain\]"]
      set net [expr { $port == "NULL" ? "NULL" : [$port getNet] }]
      set route ""
      lassign [trace_chain $net $chain] ended length clocks last
      set expected_clock [expr { $chain == 0 ? "link_clk" : "core_clk" }]
      set ok [expr { $ended && $length > 0 && $clocks == $expected_clock }]
    }
    incr chained $length
    result [expr { $ok && ![string match *stage1* $last] }] chain \
      "$chain: $route $length flops, clocks {$clocks}, ends at $last"
  }
  result [expr { $chained == [llength $scan_flops] }] chains \
    "$chained of [llength $scan_flops] scan flops in chains"
}

puts "check_floorplan: $failures failed"
exit [expr { $failures ? 1 : 0 }]
