# Placement gates: constraints, macros and supplies of a saved stage
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_STAGE)
set sdc [expr { [file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "2_floorplan.sdc" }]
load_design $stage.odb $sdc

set failures 0
proc fail { message } {
  global failures
  puts "GATE: $message"
  incr failures
}

# Constraints, once the scan inputs are stitched. An endpoint that only a
# set_max_delay from an unclocked port bounds counts as unconstrained in
# check_setup, so each one it lists is looked up once more.
set setup_report ""
if { ![string match 2_* $stage] } {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  set setup_report [sta::redirect_string_end]
  puts $setup_report
}
set section ""
set unconstrained 0
foreach line [split $setup_report "\n"] {
  if { [regexp {^Warning: There are \d+ (.*)\.$} $line -> section] } {
    if { ![string match "unconstrained endpoints" $section] } {
      fail "check_setup: [string trim $line]"
    }
    continue
  }
  set pin_name [string trim $line]
  if { $section == "unconstrained endpoints" && $pin_name != "" } {
    set pins [get_pins -quiet $pin_name]
    if { [llength $pins] == 0 } {
      set pins [get_ports -quiet $pin_name]
    }
    if { [llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0 } {
      incr unconstrained
      if { $unconstrained <= 10 } {
        fail "unconstrained endpoint $pin_name"
      }
    }
  }
}
if { $unconstrained > 10 } {
  fail "[expr { $unconstrained - 10 }] more unconstrained endpoints"
}

# Macros inside the core, on the grid, in a legal orientation, apart
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED PLACED} } {
    fail "$name is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "$name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    fail "$name is turned to [$inst getOrient]"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Every supply pin on a supply net of its kind, and each grid whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $unconnected > 10 } {
  fail "[expr { $unconnected - 10 }] more supply pins are not connected"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  if { [llength [$net getBTerms]] == 0 } {
    fail "supply [$net getName] has no pin"
  }
}

# Cells stand off the rows until detailed placement, so the grid itself is
# checked on the floorplan, where only macros, taps and end caps are placed
if { [string match 2_* $stage] } {
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } { continue }
    if { [catch { check_power_grid -net [$net getName] } message] } {
      fail "supply [$net getName]: $message"
    }
  }
}

if { $failures } {
  puts "GATE FAIL $failures"
  exit 1
}
puts "GATE PASS"
