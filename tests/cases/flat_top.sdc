# Bad input of the flat timing check (ps, fF)
create_clock -name core_clk -period 50 [get_ports core_clk]
create_clock -name link_clk -period 50 [get_ports link_clk]
set_input_delay 0 -clock core_clk [get_ports {d core_rst_n link_rst_n}]
set_output_delay 0 -clock core_clk [get_ports q*]
