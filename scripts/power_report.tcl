# Standard-cell and macro power of one level over one activity window (openroad)
#   PLATFORM=... DESIGN=... LAYOUT=NET.v|NET.def [SPEF=...] SDC=... SAIF=... SCOPE=...
#   [LEFS="..."] [LIBS="..."] OUT=... openroad -no_init -no_splash -exit power_report.tcl
set platform $::env(PLATFORM)
set layout $::env(LAYOUT)

# Cell views of one corner, TT unless CORNER names another; the macros have
# a typical view only
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "TT"}]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
foreach lib [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : ""}] {
    read_liberty $lib
}

# Netlist and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}] {
    read_lef $lef
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    read_verilog $layout
    link_design $::env(DESIGN)
    read_sdc $::env(SDC)
    # A routed netlist has its clock trees, so the clock pins see their real
    # slews, on which the flops' internal power depends
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        set_propagated_clock [all_clocks]
        set parasitics "read from $::env(SPEF), clocks propagated"
    } else {
        set parasitics "none"
    }
}

read_saif -scope $::env(SCOPE) $::env(SAIF)

report_activity_annotation > $::env(OUT).annotation
report_activity_annotation -report_unannotated > $::env(OUT).unannotated
report_power -digits 4 > $::env(OUT).power

# The summary goes last, so that a run that dies leaves no target behind
set out [open $::env(OUT) w]
puts $out "corner $corner"
puts $out "layout $layout"
puts $out "parasitics $parasitics"
puts $out "activity $::env(SAIF)"
close $out
