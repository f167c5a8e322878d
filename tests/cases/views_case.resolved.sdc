# Bad input of the view check: hand-off constraints that still source the
# sign-off command's helper and take a budget from the mean arrival
source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 1000 [get_ports clk]
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock 200 [get_ports {d en}]
set_output_delay {*}$core_clock 200 [get_ports {q y}]
