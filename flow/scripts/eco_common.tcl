# Steps that the ECO rounds of both levels share (chain_eco.tcl, top_eco.tcl)
#
# The caller sets ::eco_tag (the prefix of its messages), ::eco_input (the
# routed database) and ::eco_sdc, then sources this file at top level. It
# reads the database with the parasitics in SPEF_FILE and the SDC afresh,
# so that the port budgets count from the routed tree's mean arrival, as
# sign-off reads them; notes every instance's location and master; and
# opens incremental global routing. The procedures below do the rest.

foreach name {eco_tag eco_input eco_sdc} {
  if {![info exists ::$name]} {
    error "eco_common: $name is not set"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::eco_input
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::eco_sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(SPEF_FILE)
}

proc eco_slack {when} {
  foreach corner [sta::scenes] {
    puts [format "%s: %s %s, setup WNS %.1f ps, hold WNS %.1f ps" $::eco_tag $corner $when \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
  }
}
eco_slack before

source $::env(FLOW_SCRIPTS)/endpoint_table.tcl

set block [ord::get_db_block]
set ::eco_placements {}
foreach inst [$block getInsts] {
  dict set ::eco_placements $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Incremental routing from here on
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Port buffers
# A port that reaches more than one pin, or a pin other than a buffer's,
# which scan stitching can leave, gets a buffer of its own beside the pin.
# For an output the cells move to a new net and the port keeps its own: a
# tied output's net carries the port's name, and a port moved off it left
# two nets of that name in the netlist, which read as a loop.
proc eco_buffer_ports {master_name prefix skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$::eco_tag: no cell $master_name"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $skip} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set name $prefix[incr count]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "$::eco_tag: [$bterm getName] buffered"
  }
  return $count
}

# Instances that are new, moved or of another master since the database was read
proc eco_changed_insts {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::eco_placements $inst]
        || [dict get $::eco_placements $inst] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets of the given instances
proc eco_nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Legalization
# New and resized cells keep one free site on either side. Placed against
# an untouched flop, a hold buffer took the only access point of its SE pin
# and the router stopped there (DRT-1231).
#
# Every other placed cell is locked while the legalizer runs, so that only
# new, resized and script-moved cells move. Left free, the legalizer moved
# 167 clock cells of the partition by a site or a row (run clean_build_5);
# each moved cell's nets are routed again, and the 250 um RAM clock branch,
# whose load chain_clock_pad_913 moved one row, came back 25 ps faster. The
# RAM trim above had been judged on the old wire: g_bank[3]'s weight RAM
# stood 52.2 ps ahead of the flops on the final extraction where the round
# had read 25.8 ps, and set the flat skew at SS.
proc eco_legalize {} {
  set padded 0
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set new [expr {![dict exists $::eco_placements $inst]}]
    if {$new || [lindex [dict get $::eco_placements $inst] 1] ne [[$inst getMaster] getName]} {
      dpl::set_padding_inst $inst 1 1
      incr padded
    } elseif {[lindex [dict get $::eco_placements $inst] 0] eq [$inst getLocation]
              && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$::eco_tag: $padded new or resized cells legalized with a free site on either side, [llength $locked] cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $locked {
    if {[lindex [dict get $::eco_placements $inst] 0] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved} {
    error "$::eco_tag: legalization moved $moved locked cells"
  }
}

# Routing
# The nets of every new, moved or resized instance lose their wires and are
# routed globally again. The incremental router counts the routed wires
# against each gcell and reported congestion (GRT-0232) where the first
# global route had none; the detailed router is left to resolve it.
#
# Routing only the changed nets, with or without their neighbours' nets,
# stopped on the pin of an untouched flop (DRT-1231 at the top on an SE pin,
# in the partition on a D pin). Every data wire is therefore taken out and
# the detailed router starts again from the guides, as at the first
# routing. The clock nets that the round did not change keep their wires:
# rerouted too, the top's spine flops spread further at SS (cpe_top final 5).
proc eco_route {drc_report} {
  set changed [eco_changed_insts]
  set nets {}
  foreach net [eco_nets_of $changed] {
    dict set nets $net 1
  }
  eco_destroy_wires [dict keys $nets]
  puts "$::eco_tag: [llength $changed] cells changed, [dict size $nets] nets to route again"
  global_route -end_incremental -allow_congestion
  eco_strip_wires $nets
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# Takes the wires out of every data net and of the clock nets in the dict
# rerouted; the other clock nets keep theirs.
proc eco_strip_wires {rerouted} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![dict exists $rerouted $net]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "$::eco_tag: $kept clock nets keep their wires"
}

# Fill, supplies, and the database with its SDC
proc eco_write {odb} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $odb
  write_sdc -no_timestamp [file rootname $odb].sdc
}
