# Small input of the timer fault met in flat timing: an input delay whose
# reference pin is a pin of a module in a linked design, with propagated
# clocks. Run from the checkout's root, with build/platform made:
#   REF=u_sector0/core_clk sta -no_init -exit tests/cases/module_pin_reference.tcl
# sta dies with a segmentation fault in the timing update after the
# constraints; with REF=u_sector0/capture/CLK, the leaf pin that the same
# net reaches inside the sector, it prints the worst setup slack. The
# router's timer refuses the module pin with an error (STA-3437). This is a
# record of the fault, not a test that make runs.
source scripts/check_common.tcl
read_corner_libraries build/platform/asap7 FF
read_verilog tests/cases/flat_sector.v
read_verilog tests/cases/flat_top.v
link_design topo_top
read_spef tests/cases/flat_top.spef
foreach number {0 1 2 3 4 5 6 7} {
  read_spef -path u_sector$number tests/cases/flat_sector.spef
}
create_clock -name core_clk -period 50 [get_ports core_clk]
create_clock -name link_clk -period 50 [get_ports link_clk]
set_propagated_clock [all_clocks]
puts "reference pin: $::env(REF)"
set_input_delay 5 -clock core_clk -reference_pin [get_pins $::env(REF)] [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q*]
puts "worst setup [sta::worst_slack_cmd max]"
