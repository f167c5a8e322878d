# Inputs and results shared by the project's layout and timing checks
# (openroad, sta or tclsh)

set failures 0
proc result { ok name detail } {
  global failures
  puts "[expr { $ok ? "PASS" : "FAIL" }] $name $detail"
  if { !$ok } {
    incr failures
  }
}

# The value of an environment variable, or a FAIL line and exit 1. A file
# input must also exist.
proc check_input { name { kind file } } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL input $name is not set"
    exit 1
  }
  if { $kind == "file" } {
    foreach path $::env($name) {
      if { ![file readable $path] } {
        puts "FAIL input $name: $path does not exist"
        exit 1
      }
    }
  }
  return $::env($name)
}

proc read_platform_lefs { platform } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeram_256x64.lef
}

# Corner names as the sign-off runs use them, with the flow's and the
# Liberty's names beside them
set corner_names {
  SS {slow WC}
  TT {typical TC}
  FF {fast BC}
}

proc corner_name { corner } {
  global corner_names
  if { ![dict exists $corner_names $corner] } {
    puts "FAIL input corner $corner is none of [dict keys $corner_names]"
    exit 1
  }
  return [lindex [dict get $corner_names $corner] 0]
}

# Standard cells of every Vt at one corner, then the two SRAM views, which
# exist at the typical corner only. The second SIMPLE_RVT_FF file of the kit
# is left out on purpose, so that each cell is read once.
proc corner_libraries { platform corner } {
  corner_name $corner
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram_256x64.lib
  foreach library $libraries {
    if { ![file readable $library] } {
      puts "FAIL input Liberty $library does not exist"
      exit 1
    }
  }
  return $libraries
}

# The kit's timing groups on output ports draw a warning a cell (STA 1212),
# which only openroad can suppress.
#
# With icg_timed set, the clock gates' arcs from CLK to GCLK lose their
# condition "(ENA) + (!ENA * SE)": with scan_en held at 1 the timer finds the
# condition undecided and passes no edge, so every register behind a gate
# would have no clock in the shift mode. The copies are written to TMPDIR.
proc read_corner_libraries { platform corner { icg_timed 0 } } {
  if { [info commands suppress_message] != "" } {
    suppress_message STA 1212
  }
  foreach library [corner_libraries $platform $corner] {
    if { $icg_timed && [string match *_SEQ_* [file tail $library]] } {
      set source [open $library r]
      set text [read $source]
      close $source
      set count [regsub -all {(timing_type : combinational_(?:rise|fall);\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
      if { $count == 0 } {
        puts "FAIL input [file tail $library] has no clock gate arc with the scan enable's condition"
        exit 1
      }
      set temp [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }]
      set library [file join $temp "icg_timed_[pid]_[file tail $library]"]
      set copy [open $library w]
      puts -nonewline $copy $text
      close $copy
      read_liberty $library
      file delete $library
    } else {
      read_liberty $library
    }
  }
}

# Short commit of the checkout, with a mark when the checks' own files or
# the constraints differ from it
proc checkout_commit { } {
  if { [catch { exec git rev-parse --short HEAD } commit] } {
    return unknown
  }
  set paths {scripts/checks.mk scripts/check_common.tcl scripts/check_vt.tcl scripts/check_utilization.tcl
    scripts/check_clock_tree.tcl scripts/check_clock_tree_table.tcl scripts/flat_estimate.tcl
    scripts/flat_timing.tcl constraints}
  if { ![catch { exec git status --porcelain -- {*}$paths } changes] && $changes != "" } {
    append commit " with local changes to the checks or constraints"
  }
  return $commit
}

# Drivers that the SPEF left out, as {unannotated with_loads partial}. A
# driver of a net without loads (an unused carry-out, say) has no wire and
# is left out of the SPEF on purpose. Nets that cross into a block read with
# read_spef -path are partly annotated on each side.
proc annotation_counts { } {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
       ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
    return {}
  }
  set section [lindex [regexp -inline {unannotated drivers\.(.*?)Found \d+ partially} $report] 1]
  set loaded 0
  foreach name [split [string trim $section] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if { [llength $pin] } {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if { [llength $net] == 0 || $net == "NULL" } {
      continue
    }
    if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
         [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] } {
      incr loaded
    }
  }
  return [list $unannotated $loaded $partial]
}
