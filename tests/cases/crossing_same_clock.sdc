# Bad input of the crossing bound check, with the sector's crossing bounds (ps)
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name link_clk -period 1562.5 [get_ports link_clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports {q_same q_crossed}]

set first_stages [get_pins -hierarchical *stage1*/D]
set_max_delay 1100 -ignore_clock_latency -from [get_clocks link_clk] -to $first_stages
set_false_path -hold -from [get_clocks link_clk] -to $first_stages
set_max_delay 1100 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages
