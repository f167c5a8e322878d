# Verilog netlist of a placed or routed DEF for gate-level simulation (openroad)
#   PLATFORM=... DEF=... OUT=... [LEFS="BLOCK.lef ..."] openroad -no_init -no_splash -exit power_netlist.tcl
set platform $::env(PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)

# Fill, taps and decaps hold no logic and have no Liberty function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
