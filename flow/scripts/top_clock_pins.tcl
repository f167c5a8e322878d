# Tree nets into the sectors' clock pins on the default rule

# A tree net with the tree's double spacing needs three tracks where it
# enters a sector's clock pin, and the sector's abstract leaves one there,
# so global routing counted two tracks over at such pins. Nets that end on a
# sector pin keep the default rule.
set block [ord::get_db_block]
set sector_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } { continue }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] == "topo_sector" } {
      $net setNonDefaultRule NULL
      incr sector_nets
      break
    }
  }
}
puts "Tree nets into sector pins on the default rule: $sector_nets"
