# Hold repair in scan shift mode, on the global route

# The stages before this one time the functional mode only, where scan_mode is
# held at 0. In shift mode the reset ports reach their synchronizers' registers
# through the scan bypass, and that path missed removal by 13 to 17 ps at
# sign-off (top-14). Hold buffers placed here sit on shift-only paths.
set input_db $::env(OUT)/grt.odb
set shift_timing 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers {*}[dict get $clock_routing_layers $design]

set reports $out/shift
file mkdir $reports
check_setup -verbose -no_clock > $reports/no_clock.txt
estimate_parasitics -global_routing
report_worst_slack -min > $reports/slack_before.txt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/slack_before.txt

# The SRAMs have no scan mux, so their inputs stay timed in shift on
# functional paths, whose hold the earlier stages repair with margin. Their
# reads and writes during shift are not observed, and a hold buffer placed
# here on the fetch address cost that path 80 ps of functional setup, so this
# repair leaves them out. Sign-off still times them in shift, and the stage
# fails if one misses at the estimate.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"]
if {[llength $sram_inputs]} { set_false_path -hold -to $sram_inputs }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
if {[llength $sram_inputs]} { unset_path_exceptions -hold -to $sram_inputs }
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
file delete $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
if {[file exists $reports/congestion.rpt]} { error "global routing after the shift-mode repair left overflow, see $reports/congestion.rpt" }
write_db $out/shift.odb

estimate_parasitics -global_routing
report_worst_slack -min > $reports/slack.txt
report_worst_slack -max >> $reports/slack.txt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/slack.txt
if {[llength $sram_inputs]} {
  report_checks -path_delay min -to $sram_inputs -group_path_count 5 -format end > $reports/sram_hold.txt
  foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < 0} { error "hold in shift misses at SRAM input [get_full_name $pin] by $slack" }
  }
}
