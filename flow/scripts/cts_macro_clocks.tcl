# Memory clock pins leave the net before the tree is built
#
# The tree builder gives macros a tree of their own, which clocked the
# memories up to 150 ps before the registers around them. Their clock pins
# are taken off here and put on the nearest leaf of the register tree once
# it is built (cts_repair.tcl).

set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [lsearch -exact {clk rclk wclk} $pin] < 0 } { continue }
    set net [$iterm getNet]
    if { $net == "NULL" } { continue }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Memory clock pins held back from the tree: [llength $::macro_clock_pins]"
