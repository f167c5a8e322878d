# topo_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk, 900 MHz
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# link_clk, 640 MHz, asynchronous to core_clk
create_clock -name link_clk -period 1562.5 [get_ports link_clk]
set_clock_uncertainty -setup 50 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# Scan shift is timed in its own mode, so the shift path is held off here
set_case_analysis 0 [get_ports scan_en]

# Drive and load of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set core_clock [at_mean_arrival core_clk]
set link_clock [at_mean_arrival link_clk]

# Links from the SerDes at the die edge
# The SerDes are aligned to link_clk as the link registers see it, and those
# registers sit inside the sectors, where the mean arrival of the top's own
# registers cannot look (the top has none on link_clk). Once the tree exists,
# each link is timed from its own sector's link_clk pin, and the sector's
# view adds the rest of the way to its registers.
for { set sector 0 } { $sector < 8 } { incr sector } {
  set link_inputs [get_ports "link${sector}_valid link${sector}_data[*]"]
  set link_reference $link_clock
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    set link_reference [list -clock link_clk -reference_pin [get_pins u_sector$sector/link_clk]]
  }
  set_input_delay {*}$link_reference -max 700 $link_inputs
  set_input_delay {*}$link_reference -min 0 $link_inputs
}

# Beam synchronization
set_input_delay {*}$core_clock -max 500 [get_ports beam_sync]
set_input_delay {*}$core_clock -min 0 [get_ports beam_sync]

# Sorted candidates to the readout neighbor on the east edge
set outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -max 450 $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# Scan ports
# The chains stay timed in this mode, because scan inputs of flops are
# checked whatever scan_en holds. A sector takes 667 ps outside its scan
# pins, so 400 ps at our ports leave 267 ps for the top's wire.
# Chain 0 runs on link_clk and chains 1 to 7 on core_clk.
# Chain 0 enters sector 0 and leaves sector 4, so its ports are timed from
# those sectors' link_clk pins as the links are
set chain0_in $link_clock
set chain0_out $link_clock
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set chain0_in [list -clock link_clk -reference_pin [get_pins u_sector0/link_clk]]
  set chain0_out [list -clock link_clk -reference_pin [get_pins u_sector4/link_clk]]
}
set_input_delay {*}$chain0_in -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$chain0_in -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$chain0_out -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}$chain0_out -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 400 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 400 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# Asynchronous resets
# The raw resets reach the top's own topo_sync and the reset pins of the eight
# sectors. A reset crosses the 1.1 mm die here, so it gets 900 ps (placement
# measured 709 ps to the farthest sector pin), and the sector keeps 200 ps
# behind its pin: every first stage is reached within the 1.1 ns of the
# specification. Hold means nothing on an asynchronous edge.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# The sectors' views check each reset pin against the sector's clock, with a
# setup time of about -259 ps at SS (the sector's way to its first stage less
# its clock insertion), so this bound holds the pin at about 1.16 ns. Flat
# timing holds the whole way from the port to each first stage to the 900 ps
# above.
set_max_delay 900 -ignore_clock_latency -to [get_pins -hierarchical {*u_sector*/core_rst_n *u_sector*/link_rst_n}]
