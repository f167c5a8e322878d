# topo_sector, functional mode (ps, fF)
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

# The register files and the code table have a typical view only, so their
# own delays get 10% either way in place of a slow and a fast corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set core_clock [at_mean_arrival core_clk]
set link_clock [at_mean_arrival link_clk]

# Link interface
# The top gives its link ports 700 ps on link_clk and sits directly over these
# pins. We add 100 ps for its port buffer and wire.
set link_inputs [get_ports {link_valid link_data[*]}]
set_input_delay {*}$link_clock -max 800 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs

# Spine interface
# Both ends of every spine port are flops at the pin. Outside the sector a
# path is a top flop's clock-to-output, or a top flop's setup, plus the wire
# across the gap to the column stage (about 150 ps at most). We give that
# side 333 ps (0.3 of the period), so the sector keeps 778 ps less 33 ps of
# uncertainty for its own clock-to-output, pin buffer and ready fan-out.
set spine_inputs [get_ports {cand_ready cfg_up_ready cfg_dn_valid cfg_dn_data[*] sector_id[*]}]
set spine_outputs [get_ports {cand_valid cand_data[*] cfg_up_valid cfg_up_data[*] cfg_dn_ready event_start event_id[*] sector_idle}]
set_input_delay {*}$core_clock -max 333 $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs
set_output_delay {*}$core_clock -max 333 $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs

# Scan ports
# The chains stay timed in this mode, because scan inputs of flops are
# checked whatever scan_en holds. A chain runs from one sector's last flop
# through the top's wire to the next sector's first flop. Each sector keeps
# 444 ps (0.4 of the period) for its side and the top 222 ps for the wire,
# so each port sees 667 ps outside.
# Chain 0 runs on link_clk and chains 1 to 7 on core_clk.
set_input_delay {*}$link_clock -max 667 [get_ports {scan_in[0]}]
set_input_delay {*}$link_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$link_clock -max 667 [get_ports {scan_out[0]}]
set_output_delay {*}$link_clock -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 667 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 667 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# Asynchronous resets
# Each raw reset feeds only the first stage of its topo_sync, next to the pin,
# where placement measured 71 ps. The top needs 900 ps to fan a reset out to
# eight sectors across the die, so we keep 200 ps and the two add up to the
# specification's 1.1 ns. Hold means nothing on an asynchronous edge.
set_max_delay 200 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# Crossings
# FIFO Gray pointers and the FIFO reset requests and acknowledges cross only
# into topo_sync first stages, which that module names stage1. The bound of
# 1.1 ns, under one core period, keeps the bits of a pointer within one
# capture edge of each other. Hold between asynchronous clocks means nothing.
# Only the data pins are named, so the scan path into these flops keeps its
# hold check.
set first_stages [get_pins -hierarchical *stage1*/D]
set_max_delay 1100 -ignore_clock_latency -from [get_clocks link_clk] -to $first_stages
set_false_path -hold -from [get_clocks link_clk] -to $first_stages
set_max_delay 1100 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages
