# CI gate on a placed database (ODB_FILE): constraints, macros and supplies
#
# The project's SDC is read afresh, so that a name matching nothing shows as
# an STA warning in this log (the Makefile fails on those). The script
# itself fails on an unconstrained endpoint, an illegal macro and a supply
# pin that is not on the grid.

source [file join [file dirname [info script]] supply_vias.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

# Unconstrained endpoints, unclocked registers, ports without delays, loops
set problems [sta::check_timing_cmd 1 1 0 1 1 1 0]
foreach problem $problems {
  puts [lindex $problem 0]
  foreach object [lrange $problem 1 10] {
    puts "  $object"
  }
  lappend failures "[lindex $problem 0] ([expr {[llength $problem] - 1}] objects)"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient], not upright (R0 or MY)"
  }
  lassign [$inst getLocation] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
# The flow adds port and repair buffers after the grid, and connects their
# supply pins only at the end, so the grid's global connections are
# applied here first.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins on no net"
}

# Grid connectivity. Cells are not yet on their rows after global
# placement, so the grid is checked alone and every macro for M4 to M5 vias
# of both supplies inside its outline.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
  set vias {}
  foreach box [supply_vias $block $net M4] {
    lappend vias [list [$box xMin] [$box yMin]]
  }
  foreach inst $macros {
    set outline [$inst getBBox]
    set landed 0
    foreach via $vias {
      lassign $via x y
      if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
        incr landed
      }
    }
    if {$landed == 0} {
      lappend failures "the $net grid does not reach the supply pins of [$inst getName]"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CI FAIL: $failure"
  }
  exit 1
}
puts "CI PASS: every endpoint constrained, [llength $macros] macros legal, every supply pin on the grid"
