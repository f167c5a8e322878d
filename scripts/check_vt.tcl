# SLVT share of a level's layout, from its DEF read with the LEFs

source [file join [file dirname [info script]] check_common.tcl]

set platform [check_input CHECK_PLATFORM]
set level [check_input CHECK_LEVEL name]
set def [check_input CHECK_DEF]
set max_share [expr { [info exists ::env(CHECK_MAX_SLVT)] ? $::env(CHECK_MAX_SLVT) : 25.0 }]

read_platform_lefs $platform
if { [info exists ::env(CHECK_LEFS)] } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $def
set block [ord::get_db_block]

# Count by class and flavour
set counts [dict create L 0 R 0 SL 0 fill 0 tap 0 decap 0 macro 0]
set registers [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { [$master isBlock] } {
    dict incr counts macro
  } elseif { $type == "CORE_WELLTAP" } {
    dict incr counts tap
  } elseif { $type == "CORE_SPACER" } {
    dict incr counts [expr { [string match DECAP* $name] ? "decap" : "fill" }]
  } elseif { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] } {
    dict incr counts $flavour
    if { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name] } {
      dict incr registers $flavour
    }
  } else {
    dict set unknown $name 1
  }
}

set standard [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
puts "check_vt: $level, $def"
puts [format "check_vt: standard cells %d (LVT %d, RVT %d, SLVT %d)" $standard \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
puts [format "check_vt: left out %d fill, %d tap and %d decap cells and %d macros" \
  [dict get $counts fill] [dict get $counts tap] [dict get $counts decap] [dict get $counts macro]]
puts [format "check_vt: registers LVT %d, RVT %d, SLVT %d (not judged here)" \
  [dict get $registers L] [dict get $registers R] [dict get $registers SL]]

result [expr { [dict size $unknown] == 0 }] flavour \
  "[dict size $unknown] standard-cell masters without an _L, _R or _SL suffix [lrange [dict keys $unknown] 0 9]"
if { $standard == 0 } {
  result 0 slvt_share "no standard cells in $def"
} else {
  set share [expr { 100.0 * [dict get $counts SL] / $standard }]
  result [expr { $share <= $max_share }] slvt_share \
    [format "%s %.2f%% SLVT (%d of %d standard cells), %.0f%% at most, LVT unrestricted" \
      $level $share [dict get $counts SL] $standard $max_share]
}

puts "check_vt: $failures failed"
exit [expr { $failures ? 1 : 0 }]
