# Floorplan boxes and clock wires of cpe_top for top_floorplan_picture.py (ODB_FILE, CHAIN_ODB_FILE, BOX_FILE)

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out [open $::env(BOX_FILE) w]

proc box {out kind rect} {
  puts $out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

box $out die [$block getDieArea]

# RAMs of the partition in its own coordinates
set chain_db [odb::dbDatabase_create]
odb::read_db $chain_db $::env(CHAIN_ODB_FILE)
set chain_block [[$chain_db getChip] getBlock]
set rams {}
foreach inst [$chain_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set rect [$inst getBBox]
    lappend rams [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
if {[llength $rams] == 0} {
  error "no RAMs in $::env(CHAIN_ODB_FILE)"
}

# Partitions and their RAMs
# Only the four unrotated orientations are handled. A rotated partition
# stops the script rather than being drawn wrongly.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne [$chain_block getName]} {
    error "[$inst getName] is a [$master getName], not a [$chain_block getName]"
  }
  set rect [$inst getBBox]
  box $out partition $rect
  set name [$inst getName]
  puts $out "label $name [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]"

  lassign [$inst getLocation] left bottom
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "$name is placed $orient"
  }
  foreach ram $rams {
    lassign $ram x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    puts $out "ram [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]"
  }

  box $out clock_pin [[$inst findITerm clk] getBBox]
}

# Standard-cell density
# Bins are eight rows square. Fillers, decaps and taps are left out, since
# they would fill every free row.
set bin 2160
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
array set area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set rect [$inst getBBox]
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  for {set column [expr {($x0 - $origin_x) / $bin}]} {$origin_x + $column * $bin < $x1} {incr column} {
    set left [expr {max($x0, $origin_x + $column * $bin)}]
    set right [expr {min($x1, $origin_x + ($column + 1) * $bin)}]
    for {set row [expr {($y0 - $origin_y) / $bin}]} {$origin_y + $row * $bin < $y1} {incr row} {
      set low [expr {max($y0, $origin_y + $row * $bin)}]
      set high [expr {min($y1, $origin_y + ($row + 1) * $bin)}]
      set key $column,$row
      if {![info exists area($key)]} {
        set area($key) 0
      }
      set area($key) [expr {$area($key) + ($right - $left) * ($high - $low)}]
    }
  }
}
foreach key [array names area] {
  lassign [split $key ,] column row
  set x0 [expr {$origin_x + $column * $bin}]
  set y0 [expr {$origin_y + $row * $bin}]
  set density [format %.2f [expr {double($area($key)) / ($bin * $bin)}]]
  puts $out "density $density $x0 $y0 [expr {$x0 + $bin}] [expr {$y0 + $bin}]"
}

# Clock from the port to the partitions and the spine root
# The walk goes through buffers and inverters only and stops at the
# partitions and at top_clk_spine, whose own tree is not drawn.
set port [$block findBTerm clk]
foreach pin [$port getBPins] {
  box $out clock_port [$pin getBBox]
}
set decoder [odb::dbWireDecoder]
set nets [list [$port getNet]]
set wire_count 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock net [$net getName] is not routed"
  }
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $point} {
        puts $out "wire $previous $point"
        incr wire_count
      }
      set previous $point
    }
  }

  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[$inst getName] eq "top_clk_spine"} {
      box $out spine_root [$inst getBBox]
    } elseif {[string match BUF* $cell] || [string match INV* $cell] || [string match CKINV* $cell]} {
      box $out buffer [$inst getBBox]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {$wire_count == 0} {
  error "no routed clock wires from port clk"
}
close $out
