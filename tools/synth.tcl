# gatesyn script for one level; tools/synth.mk sets the SYNTH_* variables
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# Standard cells at SS: LVT first, as the primary Vt, then SLVT.
# Macro views come last, because the first library sets the units.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram_256x64.lib]
foreach block [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}] {
    read_liberty $block
}

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef \
    $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Cells the layout flow also bars: fractional drives crowd the routing, scan
# flops are swapped in during layout, and DFFHQx4 has no scan twin. SLVT
# stays out of registers and latches, so the flops stay on the primary Vt.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* \
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep their names, and equal or constant ones stay, so that
# equivalence and the register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Where the level asks for it, register sets that share an enable get a clock
# gate in place of a hold gate on every bit, and layout ties the gates' test
# enable to scan_en. The link receiver keeps its hold gates: a gate there
# would delay the link registers' clock, which the die edge's input timing
# counts from.
if { [info exists ::env(SYNTH_GATE_BITS)] && $::env(SYNTH_GATE_BITS) ne "" } {
    set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits $::env(SYNTH_GATE_BITS) \
        -except {u_link_rx u_link_rx/*}
}

# Cells are grouped by module after a flat optimisation, for the counts
set_keep_hierarchy -all -across

# One flat list from scripts/file_list.tcl
set channel [open $::env(SYNTH_FILES) r]
set options [list -top $top]
set sources {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend options -include $dir
    } elseif {$line ne ""} {
        lappend sources $line
    }
}
close $channel
foreach block [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
    lappend options -blackbox $block
}
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The estimate of layout ran about 100 ps kinder than placement on the wide
# adders, which then came out as ripple chains; a 12% derate between
# registers makes synthesis build them faster
set_layout_estimate -figures {derate 0.12}

file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
