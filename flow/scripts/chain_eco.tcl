# cpe_chain ECO on the routed database
#
# Reads 5_route.odb with the parasitics that chain_extract.tcl wrote from
# it and the SDC afresh, so that the port budgets count from the routed
# tree's mean arrival, as sign-off reads them. Writes 6_1_fill.odb and its
# SDC, from which the flow's final step goes on.

set eco_tag chain_eco
set eco_input $::env(RESULTS_DIR)/5_route.odb
set eco_sdc $::env(CHAIN_SDC_FILE)
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# Clock pin
# chain_pins.tcl places clk as a 64 nm square, twice the M6 width, and the
# pin placer then puts a neighbour 16 nm away, which breaks M6 spacing at
# the die edge. The pin is cut to one track's width on its own track, and
# the root buffer is reconnected so that the router takes the net up again.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$clock_pin getBoxes] 0]
set layer [$box getTechLayer]
if {[$box yMax] - [$box yMin] > [$layer getWidth]} {
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set half_width [expr {[$layer getWidth] / 2}]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $clock_pin $layer $x0 [expr {$centre - $half_width}] $x1 [expr {$centre + $half_width}]
  set clock_net [$block findNet clk]
  odb::dbWire_destroy [$clock_net getWire]
  set root_input [[$block findInst chain_clk_root] findITerm A]
  $root_input disconnect
  $root_input connect $clock_net
  puts "chain_eco: clk pin cut to [ord::dbu_to_microns [$layer getWidth]] um on its track"
}

# Port buffers
# Scan stitching left a few scan ports on a flop or shared with logic.
eco_buffer_ports $::env(CHAIN_ECO_PORT_BUFFER) chain_port_buffer_ {clk}

# Clock arrivals at SS
source $::env(FLOW_SCRIPTS)/chain_clock_balance.tcl
set ::chain_pad_prefix chain_eco_clock_pad_
set skew_master [[ord::get_db] findMaster $::env(CHAIN_CLOCK_PAD_CELL)]
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend flop_pins $pin
  }
}
set flop_mean [chain_group_mean $flop_pins]
puts [format "chain_eco: flops' mean clock arrival %.1f ps" $flop_mean]

# RAM clock pins
# Routing left some RAM clock pins further ahead of the flops than the
# 30 ps planned, and the earliest of them sets the low end of the flat
# skew. Each one more than the limit ahead gets pads in front of its
# buffer, one at a time and timed again after each, until it is within the
# limit; hold repair below pads the RAM inputs for what that costs. One
# pad a RAM left u_chain2's channel RAM 54.7 ps ahead of the flops after
# routing, and the flat skew at SS at 113.6 ps (run clean_build_4); a pad
# on the short net into a BUFx16f adds less than the tree's 25 ps. A RAM
# still over the limit after CHAIN_ECO_RAM_PADS pads stops the round.
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
  set start [expr {$flop_mean - [chain_arrival $pin]}]
  set ahead $start
  set pads 0
  while {$ahead > $::env(CHAIN_ECO_RAM_AHEAD_MAX)} {
    if {$pads == $::env(CHAIN_ECO_RAM_PADS)} {
      error [format "chain_eco: %s still %.1f ps ahead of the flops after %d pads" [get_full_name $pin] $ahead $pads]
    }
    set buffer [[chain_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
    chain_add_pad [$buffer findITerm A] $skew_master
    incr pads
    set ahead [expr {$flop_mean - [chain_arrival $pin]}]
  }
  if {$pads} {
    puts [format "chain_eco: %s %d pads later, %.1f ps ahead of the flops, now %.1f ps" [get_full_name $pin] $pads $start $ahead]
  }
}

# Useful skew
# Routing leaves the gates up to 35 ps apart, and the 16x16 products of the
# covariance MAC then miss setup when their gate lands early. A gate whose
# flops end paths under the skew threshold and start none with less than
# the room gets one more pad in front of its clock pin, unless its flops
# already arrive more than the cap after the mean: each such pad widens the
# flat skew. Hold repair below takes up what the later clock costs.
set gate_sinks {}
foreach pin $flop_pins {
  set driver [chain_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict lappend gate_sinks [[$driver getInst] findITerm CLK] $pin
  }
}
dict for {tap sinks} $gate_sinks {
  lassign [chain_group_slacks $sinks] into out
  set late [expr {[chain_group_mean $sinks] - $flop_mean}]
  if {$into < $::env(CHAIN_ECO_SKEW_BELOW) && $out > $::env(CHAIN_ECO_SKEW_ROOM)} {
    if {$late > $::env(CHAIN_ECO_SKEW_CAP)} {
      puts [format "chain_eco: %s left as it is, setup slack %.1f ps into its flops, already %.1f ps late" \
        [[$tap getInst] getName] $into $late]
      continue
    }
    chain_add_pad $tap $skew_master
    puts [format "chain_eco: %s one pad later, setup slack %.1f ps into its flops and %.1f ps out" \
      [[$tap getInst] getName] $into $out]
  }
}
puts "chain_eco: $::chain_pad_count clock pads added"

# Slew, setup and hold repair
# Slew and capacitance keep CHAIN_ECO_SLEW_MARGIN and CHAIN_ECO_CAP_MARGIN
# percent below their limits on the extracted parasitics: the placement estimates had left an
# AND3x1 driving three clock-gate enables 90 um away, which sign-off read at
# 349 ps against 320 at SS (cpe_chain_final_6, first sign-off run).
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(CHAIN_ECO_SLEW_MARGIN) -cap_margin $::env(CHAIN_ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(CHAIN_ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# RAM inputs keep their own hold margin: their clock pins take the
# difference as extra hold uncertainty for this repair.
set ram_clocks [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if {![llength $ram_clocks]} {
  error "chain_eco: no RAM clock pin"
}
set hold_uncertainty 10
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(CHAIN_ECO_RAM_HOLD_MARGIN) - $::env(CHAIN_ECO_HOLD_MARGIN)}] $ram_clocks
repair_timing -hold -setup_margin 0 -hold_margin $::env(CHAIN_ECO_HOLD_MARGIN) -verbose
unset_clock_uncertainty -hold $ram_clocks
endpoint_table $::env(REPORTS_DIR)/6_1_fill_endpoints.tsv
eco_slack "after repair"

# Legalization and routing
eco_legalize
eco_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Fill, supplies and the database
eco_write $::env(RESULTS_DIR)/6_1_fill.odb
