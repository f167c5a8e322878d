# Scan flops in place of the plain ones

# scan_replace crashes on this kit, so the swap is done on the database.
# DFFHQNx1 to x3 have a twin with the same QN output (SDFHx1 to x3). Any other
# flop or latch has none here and stops the run.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 121 "scan_en drives nothing, so the scan flops would have no enable"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if { $scan_master == "NULL" } {
      utl::error FLW 122 "SDFHx${drive}_ASAP7_75t_${vt} is not loaded"
    }
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    utl::error FLW 123 "[$inst getName] ($master_name) has no scan flop twin"
  }
}
puts "Scan swap: $swapped flops"

# Gates that synthesis inferred come with the test enable tied low; scan
# shift needs them open, so they take scan_en like the gates of the RTL
set gates {}
foreach inst [$block getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if { $test_net == $scan_enable } {
    continue
  }
  set driver [$test_net getFirstOutput]
  if { $driver == "NULL" || ![string match "TIELO*" [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 124 "[$inst getName] has its test enable on [$test_net getName], neither scan_en nor a tie"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  if { [llength [$test_net getITerms]] == 1 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $test_net
  }
  incr opened
}
puts "Scan swap: $opened inferred clock gates opened by scan_en"

# Both modes hold scan_en constant, which hides its tree from repair: with
# the constant, the test enable of a clock gate read 279 ps in the flow and
# 371 ps without it, against 320 ps in sign-off. From here on layout times
# scan_en as a free input, so its tree is repaired like any net and the shift
# paths get hold repair; sign-off's modes hold it again. It arrives half a
# core period after the edge, either way, so that no test enable is left
# unconstrained and yet its tree is no path for setup or hold repair to
# chase: with the 667 ps of the other scan ports, 24,000 test enables missed
# setup by up to 1.1 ns in placement, and repair spent itself on them.
unset_case_analysis [get_ports scan_en]
foreach clock {core_clk link_clk} {
  set_input_delay -clock $clock -max 555 -add_delay [get_ports scan_en]
  set_input_delay -clock $clock -min 555 -add_delay [get_ports scan_en]
}
