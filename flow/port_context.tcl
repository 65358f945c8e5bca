# Hold slack of a kept parent at each output of its hardened child, the least
# over the child's instances, at the one corner that CORNER names

set input_db $::env(CONTEXT_DB)
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
read_spef $::env(CONTEXT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set rooms [dict create]
foreach inst [get_cells -filter "ref_name == $::env(CONTEXT_CHILD)"] {
  set prefix "[get_full_name $inst]/"
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set port [string range [get_full_name $pin] [string length $prefix] end]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack > 1e6} continue
    if {![dict exists $rooms $port] || $slack < [dict get $rooms $port]} { dict set rooms $port $slack }
  }
}
if {![dict size $rooms]} { error "no output of $::env(CONTEXT_CHILD) has a hold slack" }
set table [open $::env(CONTEXT_OUT) w]
foreach port [lsort [dict keys $rooms]] { puts $table [format "%s %.2f" $port [dict get $rooms $port]] }
close $table
