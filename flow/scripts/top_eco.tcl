# cpe_top ECO on the routed database
#
# Reads ECO_INPUT with the parasitics that top_extract.tcl wrote from it
# (SPEF_FILE) and the SDC afresh, so that the port budgets count from the
# routed tree's mean arrival, as sign-off reads them. Writes ECO_OUTPUT and
# its SDC. It runs twice, the second time on the first one's result, since
# the nets that the first round routes again carry no extracted parasitics
# during its repair.

set eco_tag top_eco
set eco_input $::env(ECO_INPUT)
set eco_sdc $::env(TOP_SDC_FILE)
set ::budget_hold_margin $::env(TOP_ECO_HOLD_MARGIN)
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# Clock pin
# top_pins.tcl places clk as a 48 nm square on M5, a width that the layer's
# width table does not allow, and the router leaves three markers on it.
# The pin is cut to one track's width on the nearest M5 track and made tall
# enough for the layer's minimum area, and the first trunk buffer is
# reconnected so that the router takes the net up again.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$clock_pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$layer getWidth]
if {[$box xMax] - [$box xMin] != $width} {
  set grid [$block findTrackGrid $layer]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set track ""
  foreach x [$grid getGridX] {
    if {$track eq "" || abs($x - $centre) < abs($track - $centre)} {
      set track $x
    }
  }
  set height [expr {max([$box yMax] - [$box yMin], 2 * [$layer getPitch])}]
  set y0 [$box yMin]
  odb::dbBox_destroy $box
  odb::dbBox_create $clock_pin $layer [expr {$track - $width / 2}] $y0 [expr {$track + $width / 2}] [expr {$y0 + $height}]
  set clock_net [$block findNet clk]
  odb::dbWire_destroy [$clock_net getWire]
  set trunk_input [[$block findInst top_clk_trunk_1] findITerm A]
  $trunk_input disconnect
  $trunk_input connect $clock_net
  puts "top_eco: clk pin cut to [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um on the track at [ord::dbu_to_microns $track] um"
}

# Port buffers
eco_buffer_ports $::env(TOP_ECO_PORT_BUFFER) top_port_buffer_ {clk hclk}

# Input buffers
# The placer drew some input buffers 70 um and more into the spine
# (wl_valid, cr_req_chain[0], rst_n), so that the port's own net, driven by
# the SDC's BUFx2, took 86 ps and arrived with 184 ps of slew (cpe_top final
# 8, wl_valid). An input's only buffer that stands more than
# TOP_ECO_PORT_REACH from its pin goes back beside it and drives the long
# net itself.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in {clk hclk} || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [$buffer getLocation] x y
  set reach [ord::dbu_to_microns [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
  if {[string match BUF* [[$buffer getMaster] getName]] && $reach > $::env(TOP_ECO_PORT_REACH)} {
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    puts [format "top_eco: %s's buffer moved %.1f um to its pin" [$bterm getName] $reach]
  }
}

# Spine clock offset
# Routed, the spine flops and the partition pins do not keep the distance
# that the placement estimate gave them. Pads in front of the spine root
# are added or taken off so that the spine flops' mean lands
# TOP_ECO_SPINE_OFFSET after the partition pins at the slow corner.
source $::env(FLOW_SCRIPTS)/top_clock_report.tcl
source $::env(FLOW_SCRIPTS)/top_clock_pads.tcl
set partition_pins [get_pins {u_chain0/clk u_chain1/clk u_chain2/clk u_chain3/clk}]
set spine_flops [top_clock_flops clk]
set offset [expr {[top_group_mean $spine_flops] - [top_group_mean $partition_pins]}]
set count [expr {round(($::env(TOP_ECO_SPINE_OFFSET) - $offset) / $::env(TOP_CLOCK_PAD_DELAY))}]
set root [[$block findInst top_clk_spine] findITerm A]
for {set pad 0} {$pad < $count} {incr pad} {
  top_add_pad $root [[ord::get_db] findMaster $::env(TOP_CLOCK_PAD_CELL)] top_eco_clock_pad_
}
for {set pad 0} {$pad < -$count && [top_pad_of $root] ne ""} {incr pad} {
  top_drop_pad $root
}
puts [format "top_eco: spine flops %.1f ps after the partition pins, %+d root pads, now %.1f ps" $offset $count \
  [expr {[top_group_mean $spine_flops] - [top_group_mean $partition_pins]}]]

# Useful skew
# A CORDIC path into the vectoring stage's x register stayed 8 ps short at
# SS after two rounds of repair (final 5), with its flop on a leaf that
# routing left early. A spine flop that ends paths under TOP_ECO_SKEW_BELOW
# of setup slack gets pads in front of its own clock pin, once: as many as
# the shortfall takes at TOP_CLOCK_PAD_DELAY each, at most TOP_ECO_SKEW_PADS,
# and no more than leave TOP_ECO_SKEW_ROOM less one pad on the paths that
# it starts. Registers on a port path take no pad: sign-off holds them
# within its port-skew window of the mean arrival (50 ps at SS), and pads
# on the write-load head and wl_ready registers, up to three to meet the
# wl_valid input paths, put ten of them 64 ps after the mean and drew hold
# buffers onto the shared wl_valid trunk (cpe_top final 9). Hold repair
# below takes up what the later clock costs at its inputs.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk hclk scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach side {from to} ports [list $data_inputs [all_outputs]] {
  foreach path [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
}
puts "top_eco: [dict size $port_registers] registers on port paths take no useful-skew pad"
set skew_master [[ord::get_db] findMaster $::env(TOP_CLOCK_PAD_CELL)]
set skewed 0
foreach pin [top_clock_flops clk] {
  set flop [get_cells -of_objects $pin]
  set tap [sta::sta_to_db_pin $pin]
  if {[top_pad_of $tap] ne "" || [dict exists $port_registers [get_full_name $flop]]} {
    continue
  }
  set into 1e9
  set out 1e9
  foreach data [get_pins -of_objects $flop -filter "direction == input"] {
    if {[get_property $data name] in {D SI}} {
      set into [expr {min($into, [get_property $data slack_max])}]
    }
  }
  foreach output [get_pins -of_objects $flop -filter "direction == output"] {
    set out [expr {min($out, [get_property $output slack_max])}]
  }
  set pad_delay $::env(TOP_CLOCK_PAD_DELAY)
  set pads [expr {min($::env(TOP_ECO_SKEW_PADS), int(ceil(($::env(TOP_ECO_SKEW_BELOW) - $into) / $pad_delay)),
                      int(floor(($out - $::env(TOP_ECO_SKEW_ROOM)) / $pad_delay)) + 1)}]
  if {$into < $::env(TOP_ECO_SKEW_BELOW) && $pads > 0} {
    for {set pad 0} {$pad < $pads} {incr pad} {
      top_add_pad $tap $skew_master top_skew_clock_pad_
    }
    incr skewed
    puts [format "top_eco: %s %d pads later, setup slack %.1f ps into it and %.1f ps out" [get_full_name $flop] $pads $into $out]
  }
}
puts "top_eco: $skewed flops padded for useful skew"

# Slew, setup and hold repair
# Buffers stay in, so that the port repeaters do too. Slew and capacitance
# keep TOP_ECO_SLEW_MARGIN percent below their limits: a net that the
# round routes again can come out longer than its extracted route. Hold
# repair leaves setup the same margin as setup repair: with none, it put
# three BUFx2 on the wl_valid trunk, which wl_ready's setup path shares
# with the write-load head registers' hold paths, and the round's reroute
# left wl_ready at -40.8 ps (cpe_top final 10).
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
endpoint_table $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUTPUT)]]_endpoints.tsv
eco_slack "after repair"

# Legalization
eco_legalize

# Routing
# eco_route takes its global routes from the incremental router, which, in
# a session read from a routed database, reported congestion where the
# first global route had 13.6% usage and no overflow. Its routes then sent
# a rerouted clock leaf some 300 um round on M2, so that a skew pad on it
# came out 864 ps late (cpe_top final 8), and a data net 250 um round
# (clean build 1). Here the incremental session is closed, every data wire
# and the wires of every changed clock net are taken out, and the whole
# design is routed globally afresh, as at the first global route, before
# the detailed router starts from those guides. The clock nets that the
# round did not change keep their wires. That global route may end with a
# little congestion for the detailed router to resolve: the round's port
# buffers and input buffers stand at the pins, and one gcell among the
# write-data pins at the north end ran one track over on M4 (cpe_top
# final 9); the report names every such gcell.
proc top_eco_route {name} {
  set rerouted {}
  foreach net [eco_nets_of [eco_changed_insts]] {
    dict set rerouted $net 1
  }
  puts "top_eco: [dict size $rerouted] nets of changed cells"
  global_route -end_incremental -allow_congestion
  eco_strip_wires $rerouted
  global_route -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -droute_end_iter 64 -verbose 1
}
top_eco_route [file rootname [file tail $::env(ECO_OUTPUT)]]

# Fill, supplies and the database
eco_write $::env(ECO_OUTPUT)
