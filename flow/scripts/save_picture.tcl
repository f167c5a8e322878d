# Picture of a placed or routed DEF
set platform $::env(LAYOUT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
if { [info exists ::env(LAYOUT_LEFS)] } {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

# The rails would hide the cells, so the supply wires are dropped from this
# session before the picture is taken
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution $::env(LAYOUT_RESOLUTION) $::env(LAYOUT_IMAGE)
