# Sector macros: FIFO pair and code table at the middle of the link edge,
# label tables in two banks of six at the west and east corners

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set center_x [expr { ($core_lx + $core_ux) / 2.0 }]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
source [file join [file dirname [info script]] macro_util.tcl]

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr { [$master getWidth] / double($dbu) }] \
    [expr { [$master getHeight] / double($dbu) }]]
}

proc one_macro { pattern } {
  set found [find_macro $pattern]
  if { [llength $found] != 1 } {
    utl::error FLW 111 "expected one macro named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# The lowest link_data bit found behind a pin, through at most four cells
proc link_bit_behind { iterm } {
  set nets [list [$iterm getNet]]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" } { continue }
      foreach bterm [$net getBTerms] {
        if { [regexp {^link_data\[([0-9]+)\]$} [$bterm getName] -> bit] } {
          return $bit
        }
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } { continue }
        foreach input [[$driver getInst] getITerms] {
          if { [$input isInputSignal] } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 1000
}

# FIFO pair back to back at the middle of the link edge. The macros have all
# their pins on the west edge in R0, so the low word faces west and the high
# word (MY) faces east, each towards the link pins above it.
set fifos {}
foreach inst [find_macro *fifo*] {
  lappend fifos [list [link_bit_behind [$inst findITerm {wdata_in[0]}]] $inst]
}
if { [llength $fifos] != 2 } {
  utl::error FLW 112 "expected two FIFO macros, found [llength $fifos]"
}
set fifos [lmap item [lsort -integer -index 0 $fifos] { lindex $item 1 }]
lassign [macro_size [lindex $fifos 0]] fifo_w fifo_h
put_macro [lindex $fifos 0] [expr { $center_x - $fifo_w }] [expr { $core_uy - $fifo_h }] R0
put_macro [lindex $fifos 1] $center_x [expr { $core_uy - $fifo_h }] MY

# Code table right below the pair, in the same column, pins east beside the
# high word that carries the word index
set code_table [one_macro *code_table*]
lassign [macro_size $code_table] code_w code_h
set fifo_bottom [expr { [[[lindex $fifos 0] getBBox] yMin] / double($dbu) }]
put_macro $code_table [expr { $center_x - $code_w / 2.0 }] \
  [expr { $fifo_bottom - 0.1 - $code_h }] MY

# Label tables: per bank two columns of three (merge, feature A, feature B),
# parity 0 at the core edge and parity 1 inside, pins towards the middle.
# The channel between the columns holds the logic of the outer column.
set channel $::env(SECTOR_MACRO_CHANNEL)
foreach bank {0 1} {
  foreach parity {0 1} {
    set column [list \
      [one_macro *merge_b${bank}_p${parity}*] \
      [one_macro *feature_b${bank}_p${parity}_wa*] \
      [one_macro *feature_b${bank}_p${parity}_wb*]]
    lassign [macro_size [lindex $column 0]] table_w table_h
    set offset [expr { $parity * ($table_w + $channel) }]
    if { $bank == 0 } {
      set x [expr { $core_lx + $offset }]
      set orientation MY
    } else {
      set x [expr { $core_ux - $offset - $table_w }]
      set orientation R0
    }
    # place_macro puts pins on tracks, so each macro goes under the one
    # above it as placed, with a little room for the snap
    set y $core_uy
    foreach inst $column {
      set y [expr { $y - $table_h }]
      put_macro $inst $x $y $orientation
      set y [expr { [[$inst getBBox] yMin] / double($dbu) - 0.1 }]
    }
    set y [expr { $y + 0.1 }]
    if { $y < $core_ly + 2 * $halo_y } {
      utl::error FLW 113 "bank $bank does not fit the core height"
    }
  }
}

# Keep-outs: a halo on every macro, and no row sliver beside one. A gap
# narrower than two halos has no rows at all, and one of 14 um of rows or
# more gets its own taps.
set macros [find_macro *]
foreach inst $macros {
  add_halo $inst
}

foreach inst $macros {
  set box [$inst getBBox]
  set ux [expr { [$box xMax] / double($dbu) }]
  foreach other $macros {
    if { $other == $inst } { continue }
    set other_box [$other getBBox]
    if { [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] } { continue }
    set gap [expr { [$other_box xMin] / double($dbu) - $ux }]
    if { $gap > 2 * $halo_x && $gap < 14.0 + 2 * $halo_x } {
      utl::error FLW 114 "row sliver of $gap um east of [$inst getName]"
    }
  }
}
