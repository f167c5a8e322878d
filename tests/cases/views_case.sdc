# Bad input of the view check: neither the port scan_in nor the instance
# missing exists in the case
create_clock -name core_clk -period 1000 [get_ports clk]
set_input_delay 200 -clock core_clk [get_ports {d en}]
set_input_delay 200 -clock core_clk [get_ports scan_in]
set_output_delay 200 -clock core_clk [get_ports {q y}]
set_false_path -to [get_pins missing/D]
