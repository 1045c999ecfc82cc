# Flat session of cpe_top with its partitions, one corner and mode (sta),
# sourced by flat_timing.tcl and clock_tree_flat.tcl. With PARTITION_MODEL
# set, the partitions are that Liberty cell instead of their netlist.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "flat: cannot read $path"
  }
  return $path
}

# Late arrival of the active edge of a clock at a register or RAM clock pin
proc sink_latency {clock pin tag} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set edge [expr {[regexp {^(DFFL|SDFL)} $cell] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    error "$tag: no arrival of [get_name $clock] at [get_full_name $pin]"
  }
  return [expr {$arrival - [sta::time_sta_ui [$clock time $edge]]}]
}

set corner [setting CORNER]
set mode [setting SIGNOFF_MODE]
set work [setting CHECK_WORK]
set partitions [setting PARTITION_INSTANCES]
file mkdir $work/liberty

# Libraries
# An ICG whose SE is held at 1 (scan_en in shift) passes no rising edge in
# OpenSTA, because the condition of its falling-only arc disables the
# default arc. The condition is dropped in a copy of each SEQ library.
set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library [need_file $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version]
    if {$group eq "SEQ"} {
      set stream [open $library]
      set text [read $stream]
      close $stream
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
        error "flat: no ICG arc condition to drop in $library"
      }
      set library $work/liberty/[file tail $library]
      set stream [open $library w]
      puts -nonewline $stream $text
      close $stream
    }
    lappend libraries $library
  }
}
foreach ram {fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
  lappend libraries [need_file $nldm/$ram.lib]
}
set model [expr {[info exists ::env(PARTITION_MODEL)] ? $::env(PARTITION_MODEL) : ""}]
if {$model ne ""} {
  lappend libraries [need_file $model]
}
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# Netlists
if {$model eq ""} {
  read_verilog [need_file [setting CHAIN_NETLIST]]
}
read_verilog [need_file [setting TOP_NETLIST]]
link_design cpe_top

set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  error "flat: [llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 2]"
}
foreach partition $partitions {
  if {[get_property [get_cells $partition] is_hierarchical] != ($model eq "")} {
    error "flat: $partition is not linked to the partition's [expr {$model eq "" ? "netlist" : "model"}]"
  }
}

# Parasitics
# Sign-off writes a layout whose names hold slashes with the divider |. The
# Verilog reader keeps such a name with its slashes escaped, so a copy of
# the SPEF with the divider / and escaped slashes is read instead.
proc readable_spef {path label} {
  set stream [open [need_file $path]]
  set text [read $stream]
  close $stream
  if {![regexp -indices {\*DIVIDER\s+(\S)[^\n]*\n} $text header divider]} {
    error "flat: $path has no *DIVIDER line"
  }
  if {[string index $text [lindex $divider 0]] eq "/"} {
    return $path
  }
  set body [string range $text [expr {[lindex $header 1] + 1}] end]
  set copy $::work/$label.spef
  set stream [open $copy w]
  puts -nonewline $stream "[string range $text 0 [expr {[lindex $divider 0] - 1}]]/\n[string map {/ \\/} $body]"
  close $stream
  return $copy
}
read_spef [readable_spef [setting TOP_SPEF] top_$corner]
if {$model eq ""} {
  set chain_spef [readable_spef [setting CHAIN_SPEF] partition_$corner]
  foreach partition $partitions {
    read_spef -path $partition $chain_spef
  }
}

# A driver with no parasitics at all would be timed without its wire. A
# port or pin that drives nothing (an unused input) has no net to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set bare {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated} $line]} {
    set section bare
  } elseif {[regexp {^Found (\d+) partially} $line -> partial]} {
    set section partial
  } elseif {$section eq "bare" && [string trim $line] ne ""} {
    set name [string trim $line]
    if {[get_ports -quiet $name] ne ""} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $name]]
    } else {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]]]
      set loads [lsearch -all -inline -not -exact [lmap pin $loads {get_full_name $pin}] $name]
    }
    if {[llength $loads] > 0} {
      lappend bare $name
    }
  }
}
if {$section eq ""} {
  error "flat: report_parasitic_annotation gave no count"
}
if {[llength $bare]} {
  error "flat: [llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 4]"
}
puts "flat: every driver with loads annotated, $partial partially"

# Constraints
set ::clock_tree_built 1
source [need_file [setting TOP_SDC]]
set_propagated_clock [all_clocks]

# The top's constraints see each partition as its abstract. The RAMs inside
# have typical-only views, so they get the 10% derate of the partition's
# constraints here too.
set rams [get_lib_cells -quiet */fakeram*]
if {[llength $rams] == 0} {
  error "flat: no RAM Liberty cell is loaded"
}
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

puts "flat: cpe_top with [llength $partitions] partitions[expr {$model eq "" ? "" : " as [file tail $model]"}] loaded at $corner in $mode"
