#!/usr/bin/env tclsh
# Budget-only Liberty view of topo_sector, for synthesis of the top until the
# layout writes the placed sector's view
#   block_liberty.tcl PORTS.json OUT.lib AREA_UM2
package require json

lassign $argv ports_file out area
if {$area eq ""} {
    puts stderr "usage: block_liberty.tcl PORTS.json OUT.lib AREA_UM2"
    exit 2
}
set cell topo_sector

set channel [open $ports_file r]
set design [json::json2dict [read $channel]]
close $channel
if {![dict exists $design modules $cell ports]} {
    puts stderr "block_liberty: $ports_file has no ports of $cell"
    exit 1
}
set ports [dict get $design modules $cell ports]

# Each port's clock and the time the sector keeps for itself (ps), from the
# budgets of constraints/topo_sector.func.sdc: 1111 - 333 on the spine,
# 1562.5 - 800 on the link. Resets are asynchronous and get no arc. The scan
# pins get none either: chain 0 shifts on link_clk and the others on core_clk,
# which one timing group of a bus cannot say, and the top has only wire on
# those paths.
proc port_class {name} {
    switch -glob -- $name {
        core_clk - link_clk { return clock }
        link_valid - link_data { return {link_clk 762.5} }
        core_rst_n - link_rst_n - scan_in - scan_out { return none }
        default { return {core_clk 778} }
    }
}

proc scalar {group value} {
    return "$group (scalar) \{ values (\"$value\"); \}"
}

# Timing groups of one pin or bus on its clock, at the given indent
proc arcs {direction clock keep indent} {
    set lines {}
    if {$direction eq "input"} {
        foreach {kind value} [list setup_rising $keep hold_rising 0] {
            lappend lines "timing () \{" "  related_pin : \"$clock\";" "  timing_type : $kind;" \
                "  [scalar rise_constraint $value]" "  [scalar fall_constraint $value]" "\}"
        }
    } else {
        lappend lines "timing () \{" "  related_pin : \"$clock\";" "  timing_type : rising_edge;" \
            "  [scalar cell_rise $keep]" "  [scalar cell_fall $keep]" \
            "  [scalar rise_transition 20]" "  [scalar fall_transition 20]" "\}"
    }
    return [lmap line $lines { string cat $indent $line }]
}

set widths {}
set body {}
dict for {name port} $ports {
    set direction [dict get $port direction]
    set width [llength [dict get $port bits]]
    set class [port_class $name]
    if {$width > 1} {
        lappend widths $width
        lappend body "    bus ($name) \{" "      bus_type : bus_$width;"
    } else {
        lappend body "    pin ($name) \{"
    }
    lappend body "      direction : $direction;"
    if {$direction eq "input"} {
        lappend body "      capacitance : 1.0;"
    }
    if {$class eq "clock"} {
        lappend body "      clock : true;"
    } elseif {$class ne "none"} {
        lassign $class clock keep
        lappend body {*}[arcs $direction $clock $keep "      "]
    }
    lappend body "    \}"
}

set channel [open $out w]
puts $channel "library (${cell}_budget) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  operating_conditions (SS) {
    process : 1;
    voltage : 0.63;
    temperature : 100;
  }
  default_operating_conditions : SS;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;"
foreach width [lsort -integer -unique $widths] {
    puts $channel "  type (bus_$width) {
    base_type : array;
    data_type : bit;
    bit_width : $width;
    bit_from : [expr {$width - 1}];
    bit_to : 0;
    downto : true;
  }"
}
puts $channel "  cell ($cell) {
    area : $area;
    interface_timing : true;"
puts $channel [join $body \n]
puts $channel "  }\n}"
close $channel
