# Flat insertion and skew of the main clock over every flop and RAM clock pin (sta)

source [file join [file dirname [info script]] flat_load.tcl]

set clock [get_clocks [setting CLOCK_NAME]]
set insertion_limit [setting INSERTION_LIMIT_PS]
set skew_limit [setting SKEW_LIMIT_PS]

# Sinks: edge-triggered registers and every RAM clock pin
set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
set rams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *]
set sinks [lsort -unique [concat $sinks [get_pins -quiet -of_objects $rams -filter "name == clk"]]]
if {[llength $rams] == 0 || [llength $sinks] <= [llength $rams]} {
  error "flat_clock: found [llength $sinks] sinks and [llength $rams] RAMs on [get_name $clock]"
}

# Late arrival of the active edge at each sink, from the clock port
set table [open $work/clock_${corner}.tsv w]
puts $table "pin\tcell\tlatency_ps"
set latencies {}
foreach pin $sinks {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set latency [sink_latency $clock $pin flat_clock]
  lappend latencies [list $latency [get_full_name $pin] $cell]
  puts $table "[get_full_name $pin]\t$cell\t[format %.1f $latency]"
}
close $table

set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] early early_pin early_cell
lassign [lindex $latencies end] late late_pin late_cell
set skew [expr {$late - $early}]
puts [format "flat_clock: %s at %s, %d sinks (%d RAM clock pins)" [get_name $clock] $corner [llength $sinks] [llength $rams]]
puts [format "flat_clock: insertion %.1f ps at %s (%s), limit %g" $late $late_pin $late_cell $insertion_limit]
puts [format "flat_clock: earliest %.1f ps at %s (%s)" $early $early_pin $early_cell]
puts [format "flat_clock: skew %.1f ps, limit %g" $skew $skew_limit]
puts "flat_clock: every sink in $work/clock_${corner}.tsv"

set failures {}
if {$late > $insertion_limit} {
  lappend failures [format "insertion %.1f ps over %g" $late $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %g" $skew $skew_limit]
}
if {[llength $failures]} {
  error "flat_clock: FAIL $corner [join $failures {; }]"
}
puts "flat_clock: PASS $corner"
