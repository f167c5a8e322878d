# Bad input of the clock tree check (ps)
create_clock -name core_clk -period 1111 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports d]
