# Read-back of a level's hand-off views in a fresh sta session
#
# VIEWS_CHECK=pins compares the LEF pins, the Liberty pins of every corner
# and the netlist ports name by name. VIEWS_CHECK=timing times cpe_top from
# its views and the partition's Liberty in one mode and corner, and compares
# the worst setup and hold slack with sign-off's.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_readback: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "views_readback: cannot read $path"
  }
  return $path
}

proc read_text {path} {
  set stream [open [need_file $path]]
  set text [read $stream]
  close $stream
  return $text
}

# Kit libraries of a corner (SS, TT, FF) and the partition's view, as sign-off loads them
proc read_libraries {corner partition_lib} {
  set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libraries $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version
    }
  }
  if {$partition_lib ne ""} {
    lappend libraries $partition_lib
  }
  foreach ram {fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
    lappend libraries $nldm/$ram.lib
  }
  suppress_msg 1212
  foreach library $libraries {
    read_liberty [need_file $library]
  }
}

proc read_netlist {design netlist} {
  read_verilog [need_file $netlist]
  link_design $design
  set unlinked {}
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $instance]
    }
  }
  if {[llength $unlinked]} {
    error "views_readback: [llength $unlinked] instances of $netlist have no Liberty cell, such as [lrange $unlinked 0 2]"
  }
}

set failures {}
proc fail {message} {
  puts "views_readback: FAIL $message"
  lappend ::failures $message
}

set design [setting VIEWS_DESIGN]
set check [setting VIEWS_CHECK]
set partition_lib ""
if {[info exists ::env(PARTITION_LIB)]} {
  set partition_lib $::env(PARTITION_LIB)
}

if {$check eq "pins"} {
  # LEF pins and their use
  set lef [setting VIEWS_LEF]
  set lef_signal {}
  set lef_supply {}
  set in_macro 0
  set pin ""
  foreach line [split [read_text $lef] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set in_macro [expr {[lindex $words 1] eq $design}] }
      PIN { if {$in_macro} { set pin [lindex $words 1]; set use SIGNAL; set direction "" } }
      DIRECTION { if {$pin ne ""} { set direction [string tolower [lindex $words 1]] } }
      USE { if {$pin ne ""} { set use [lindex $words 1] } }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          if {$use in {POWER GROUND}} {
            dict set lef_supply $pin $use
          } else {
            dict set lef_signal $pin $direction
          }
          set pin ""
        }
      }
    }
  }
  if {![dict size $lef_signal]} {
    error "views_readback: no pin of MACRO $design in $lef"
  }
  puts "views_readback: $design LEF [file tail $lef] has [expr {[dict size $lef_signal] + [dict size $lef_supply]}] pins,\
    [dict size $lef_signal] signal and [dict size $lef_supply] supply ([dict keys $lef_supply])"

  # Netlist ports, buses by bit
  read_libraries SS $partition_lib
  read_netlist $design [setting VIEWS_NETLIST]
  set netlist_ports {}
  foreach port [get_ports *] {
    dict set netlist_ports [get_full_name $port] [get_property $port direction]
  }
  puts "views_readback: $design netlist [file tail [setting VIEWS_NETLIST]] has [dict size $netlist_ports] port bits and no supply port"

  foreach {name direction} $lef_signal {
    if {![dict exists $netlist_ports $name]} {
      fail "$design: $name is a LEF pin and no netlist port"
    } elseif {[dict get $netlist_ports $name] ne $direction} {
      fail "$design: $name is $direction in the LEF and [dict get $netlist_ports $name] in the netlist"
    }
  }
  foreach name [dict keys $netlist_ports] {
    if {![dict exists $lef_signal $name]} {
      fail "$design: $name is a netlist port and no LEF signal pin"
    }
  }

  # Liberty pins of each corner
  # get_lib_pins lists each bus beside its bits, and write_timing_model
  # writes the supplies as plain input pins. Buses are left out as
  # containers, and the supplies must be exactly the LEF's supply pins.
  foreach liberty [setting VIEWS_LIBERTY] {
    if {![regexp {library\s*\(\s*"?([^")\s]+)} [read_text $liberty] -> library]} {
      error "views_readback: no library name in $liberty"
    }
    read_liberty $liberty
    set entries [get_lib_pins -quiet $library/$design/*]
    if {![llength $entries]} {
      error "views_readback: $liberty has no pins of a cell $design"
    }
    set buses 0
    set bits {}
    foreach entry $entries {
      if {[$entry is_bus]} {
        incr buses
        continue
      }
      dict set bits [get_name $entry] [get_property $entry direction]
    }
    set supplies [lsort [lmap name [dict keys $bits] { if {[dict exists $netlist_ports $name]} continue; set name }]]
    puts "views_readback: $design Liberty [file tail $liberty] has [llength $entries] pin entries,\
      $buses buses beside their [expr {[dict size $bits] - [llength $supplies]}] signal bits and [llength $supplies] supply pins ($supplies)"
    foreach name $supplies {
      if {![dict exists $lef_supply $name]} {
        fail "$design: $name is a Liberty pin of [file tail $liberty] and neither a netlist port nor a LEF supply pin"
      }
    }
    foreach name [dict keys $lef_supply] {
      if {![dict exists $bits $name]} {
        fail "$design: $name is a LEF supply pin and no Liberty pin of [file tail $liberty]"
      }
    }
    foreach {name direction} $netlist_ports {
      if {![dict exists $bits $name]} {
        fail "$design: $name is a netlist port and no Liberty pin of [file tail $liberty]"
      } elseif {[dict get $bits $name] ne $direction} {
        fail "$design: $name is $direction in the netlist and [dict get $bits $name] in [file tail $liberty]"
      }
    }
  }
  if {![llength $failures]} {
    puts "views_readback: $design pins agree, [dict size $netlist_ports] signal pins in LEF, Liberty and netlist, supplies [dict keys $lef_supply] in LEF and Liberty"
  }

} elseif {$check eq "timing"} {
  set mode [setting VIEWS_MODE]
  set corner [setting VIEWS_CORNER]
  set sdc [need_file [setting VIEWS_SDC]]
  set tolerance_ps [setting TOLERANCE_PS]

  read_libraries $corner $partition_lib
  read_netlist $design [setting VIEWS_NETLIST]
  read_spef [need_file [setting VIEWS_SPEF]]
  read_sdc $sdc

  # Sign-off times recovery, removal and clock gating checks too
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Drivers without parasitics must drive nothing
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
    error "views_readback: report_parasitic_annotation gave no count"
  }
  set section ""
  set loaded {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section bare
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section eq "bare" && [string trim $line] ne ""} {
      set name [string trim $line]
      if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      if {$net in {"" NULL}} {
        continue
      }
      set loads [lsearch -all -inline -not -exact [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }] $name]
      if {[llength $loads]} {
        lappend loaded $name
      }
    } elseif {$section eq "partial" && [string trim $line] ne ""} {
      fail "$design: [string trim $line] has partial parasitics"
    }
  }
  if {[llength $loaded]} {
    fail "$design: [llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 4]"
  }

  set report [read_text [setting SIGNOFF_REPORT]]
  foreach {side kind} {max setup min hold} {
    set key ${kind}_slack_${mode}_${corner}_ns
    if {![regexp "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $report -> signoff_ns]} {
      error "views_readback: [setting SIGNOFF_REPORT] has no figure $key"
    }
    set views_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set signoff_ps [expr {$signoff_ns * 1000.0}]
    set difference [expr {$views_ps - $signoff_ps}]
    set line [format "%s %s %s %s worst slack %.3f ps from the views, %.3f ps at sign-off, %+.3f ps" \
      $design $mode $corner $kind $views_ps $signoff_ps $difference]
    if {abs($difference) > $tolerance_ps} {
      fail "$line, over $tolerance_ps ps"
    } else {
      puts "views_readback: $line"
    }
  }
  puts "views_readback: $design $mode $corner read [file tail $sdc], $unannotated drivers without parasitics and without loads"

} else {
  error "views_readback: unknown check $check"
}

if {[llength $failures]} {
  puts "views_readback: $design $check failed [llength $failures] times"
  exit 1
}
