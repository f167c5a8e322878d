# Verilog netlist of a placed or routed DEF, for gate-level simulation
#   PLATFORM=... DEF=... OUT=... [BLOCK_LEFS="a.lef b.lef"] openroad -no_init -no_splash -exit gate_netlist.tcl

set platform $::env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
if { [info exists ::env(BLOCK_LEFS)] } {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# The top's scan stitch leaves the old net of each scan_out port on the start
# of the top's own chain segment, still named after the port. The Verilog
# writer then prints that net as the port bit itself, which shorts the start
# of the segment to its end. Such a net is renamed, and the rename is printed
# because a netlist written by the flow itself keeps the short.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == $net } {
    continue
  }
  regsub -all {\[([0-9]+)\]} $name {_\1} new_name
  append new_name _net
  $net rename $new_name
  puts "gate_netlist: net $name is not on port $name, renamed $new_name"
  incr renamed
}
puts "gate_netlist: $renamed nets renamed"

# Fill, taps and decaps hold no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
