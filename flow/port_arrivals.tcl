# Arrival of every output port of a routed level at SS (latest) and FF (earliest), on its extraction

set input_db $::env(ARRIVAL_DB)
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set table [open $::env(ARRIVAL_OUT) w]
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  set latest [port_arrival [get_ports $port] max SS]
  set earliest [port_arrival [get_ports $port] min FF]

  # A constant output has no arrival
  if {$latest eq "" && $earliest eq ""} {
    puts $table "$port - -"
    continue
  }
  if {$latest eq "" || $earliest eq ""} { error "output $port has an arrival at one corner only" }
  puts $table [format "%s %.2f %.2f" $port $latest $earliest]
}
close $table
