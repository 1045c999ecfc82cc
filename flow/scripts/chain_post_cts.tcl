# cpe_chain after the clock tree (POST_CTS_TCL)

source $::env(FLOW_SCRIPTS)/chain_clock_balance.tcl
source $::env(FLOW_SCRIPTS)/chain_clock_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set root_net [$block findNet clk_root]

# Propagated clock on M5 wires
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# RAM clock buffers
# Each RAM clock pin (25 fF) gets a buffer of its own beside it, fed through
# a chain of pads that sets its offset. The chains hang on one branch buffer
# beside the root: fed from nets inside the tree, their loads would slow
# the gates below those nets alone, and the branch keeps their long wires
# off the root net.
set ram_master [$db findMaster $::env(CHAIN_RAM_CLOCK_CELL)]
set branch [odb::dbInst_create $block $ram_master chain_ram_clock_branch]
set branch_net [odb::dbNet_create $block chain_ram_clock_branch_clk]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $root_net
[$branch findITerm Y] connect $branch_net
lassign [[$block findInst chain_clk_root] getLocation] x y
$branch setLocation $x $y
$branch setPlacementStatus PLACED
set ram_buffers {}
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set buffer [odb::dbInst_create $block $ram_master chain_ram_clock_[incr index]]
    set net [odb::dbNet_create $block chain_ram_clock_${index}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    lassign [[$inst findITerm clk] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ram_buffers $buffer
  }
}
detailed_placement
estimate_parasitics -placement

# Target latency of the flops
# Most gates drive their flops directly and arrive within a few pads of
# each other. The target is a high quantile of those gates' latencies, so
# that the rest can be padded up to it.
set groups [chain_tap_groups $root_net $ram_buffers]
set target [chain_direct_target $groups $::env(CHAIN_CLOCK_TARGET_QUANTILE)]
set ram_target [expr {$target - $::env(CHAIN_RAM_CLOCK_OFFSET)}]

# Padding
# Pads go on every early tap. The ungated flops are first padded at the
# root of their tree, which is over 80 ps early, and then leaf by leaf to
# take out the tree's own spread.
set pad_step $::env(CHAIN_CLOCK_PAD_DELAY)
set pad_master [$db findMaster $::env(CHAIN_CLOCK_PAD_CELL)]
proc chain_pad {groups target ram_buffers ram_target pad_master pad_step} {
  set targets {}
  dict for {tap sinks} $groups {
    if {[lsearch $ram_buffers [$tap getInst]] >= 0} {
      dict set targets $tap $ram_target
    } else {
      dict set targets $tap $target
    }
  }
  for {set pass 1} {$pass <= $::env(CHAIN_CLOCK_BALANCE_PASSES)} {incr pass} {
    set changed [chain_balance_pass $groups $targets $pad_master $pad_step $pass]
    detailed_placement
    estimate_parasitics -placement
    if {!$changed} {
      break
    }
  }
  chain_trim_pads $groups $targets [[ord::get_db] findMaster $::env(CHAIN_CLOCK_TRIM_CELL)]
  detailed_placement
  estimate_parasitics -placement
}
chain_pad $groups $target $ram_buffers $ram_target $pad_master $pad_step
# Then leaf by leaf, once no tree buffer drives flops beside other buffers
puts "chain_post_cts: [chain_split_mixed_buffers] tree buffers split"
detailed_placement
estimate_parasitics -placement
chain_pad [chain_tap_groups $root_net $ram_buffers 1] $target $ram_buffers $ram_target $pad_master $pad_step
puts "chain_post_cts: $::chain_pad_count pads added"
chain_clock_report

# Constraints after the tree
# The port budgets now count from the registers' mean arrival. The SDC
# propagates the clock itself once the tree is marked as built.
set ::clock_tree_built 1
source $::env(CHAIN_SDC_FILE)
estimate_parasitics -placement

# Useful skew
# A gate whose flops end paths that fail by little and start paths with
# much room gets one more pad. This is for the 16x16 products of the
# covariance MAC, whose registers feed a short adder stage.
set delayed {}
dict for {tap sinks} [chain_tap_groups $root_net $ram_buffers] {
  if {![llength $sinks] || ![string match ICG* [[[$tap getInst] getMaster] getName]]} {
    continue
  }
  lassign [chain_group_slacks $sinks] into out
  if {$into < $::env(CHAIN_CLOCK_SKEW_BELOW) && $out > $::env(CHAIN_CLOCK_SKEW_ROOM)} {
    lappend delayed $tap
    puts [format "chain_post_cts: %s one pad later, setup slack %.1f ps into its flops and %.1f ps out" \
      [[$tap getInst] getName] $into $out]
  }
}
foreach tap $delayed {
  chain_add_pad $tap $pad_master
}
detailed_placement
estimate_parasitics -placement

# Room for hold buffers
# The strips that chain_macros.tcl kept free on the RAMs' pin sides are
# handed to hold repair now.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
chain_clock_report
