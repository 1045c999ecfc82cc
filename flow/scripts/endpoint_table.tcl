# Endpoint slack table, sourced by the ECO rounds and the stage reports

# Endpoints within 60 ps of failing, with their worst setup and hold slack
# over the scenes, so that what routing moves between two readings can be
# compared endpoint by endpoint (scripts/endpoint_moves.py).
proc endpoint_table {path} {
  set stream [open $path w]
  puts $stream "endpoint\tcheck\tslack_ps"
  foreach {check side} {setup max hold min} {
    foreach timing_path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                           -unique_paths_to_endpoint -slack_max 60] {
      puts $stream [format "%s\t%s\t%.2f" [get_full_name [get_property $timing_path endpoint]] $check \
        [get_property $timing_path slack]]
    }
  }
  close $stream
}
