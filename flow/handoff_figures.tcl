# Worst setup and hold slack of the paths from each input and to each
# output, in ps, or - where no path is timed.
proc port_figures {file} {
  set table [open $file w]
  puts $table "port\tsetup\thold"
  foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    puts $table "$port\t[port_slack -from $port max]\t[port_slack -from $port min]"
  }
  foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    puts $table "$port\t[port_slack -to $port max]\t[port_slack -to $port min]"
  }
  close $table
}

proc port_slack {side port delay} {
  set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}
