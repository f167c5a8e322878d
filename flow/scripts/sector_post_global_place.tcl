# After the sector's global placement: the common steps, then port buffers
source [file join [file dirname [info script]] post_global_place.tcl]

# The timing-driven placement's repair can take the buffer off an input
# whose only load is a synchronizer's first stage (core_rst_n lost its own
# that way), and sign-off wants a buffer between every port and its logic.
# Such an input gets its buffer back here, kept from later repair. Clocks
# and scan inputs stay without one, as in every earlier layout.
set dbu [$block getDefUnits]
set restored 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] != "INPUT" || [string match *clk $name] || [string match scan_* $name] } {
    continue
  }
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![string match input* [[$iterm getInst] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  set box [$bterm getBBox]
  set buffer_name port_buffer_$restored
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] \
    -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] \
    -buffer_name ${buffer_name}_ -net_name port_net_${restored}_
  set_dont_touch [get_cells ${buffer_name}_*]
  puts "Port buffer $buffer_name on input $name"
  incr restored
}
puts "Inputs given back a port buffer: $restored"
