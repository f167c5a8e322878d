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

# Exceptions that name a pin of a flop to be swapped would be dropped with
# the flop, so they are taken out here and the constraints are read again
# once every flop is swapped.
set plain_pins {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]] } {
    lappend plain_pins [$inst getName]/D
  }
}
if { [llength $plain_pins] > 0 } {
  sta::unset_path_exceptions -to [get_pins $plain_pins]
  sta::unset_path_exceptions -hold -to [get_pins $plain_pins]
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

# exceptions on the scan flops
read_sdc $::env(LAYOUT_SDC)
