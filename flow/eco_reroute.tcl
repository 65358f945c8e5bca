# Late change, route of the whole changed slice
#
# The incremental route of the change's nets beside the kept wires never
# finished: 60 to 80 new markers stayed beside the decoders after a rip-up-all
# round, after padding the new cells, and after routing up to 9,322 nets
# again around the markers (slice-23-late). So every signal and clock net loses
# its wires here and the slice is routed again as the flow routes it, on the
# change's placement, with the change's logic repaired first. Pins, outline and
# the place of every cell that keeps its master stay as the change left them.

set input_db $::env(OUT)/change.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
set block [ord::get_db_block]
set reports $out/reroute
file mkdir $reports

set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  $net clearGuides
}
puts "reroute: $cleared nets lose their wires"

# Global route with the flow's layer settings and rounds
set_routing_layers {*}[dict get $clock_routing_layers $design]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2
file delete $reports/congestion.rpt
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
if {[file exists $reports/congestion.rpt]} { error "global routing left overflow, see $reports/congestion.rpt" }

# Repair of the change's logic on the global route, before the detailed
# route, as the global-route stage repairs the frozen slice. The change puts
# its cells in unrepaired: on this route they read -381.3 ps of setup and up
# to 505.9 ps of slew, and the ECO stage's repair after the detailed route
# left new markers that its rounds did not clear (5, and 17 after one round
# of repair here, slice-23-late, full route). Cells that keep their master
# keep their place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [[$inst getMaster] getName] }
estimate_parasitics -global_routing
report_worst_slack -max > $reports/slack_before_repair.txt
report_worst_slack -min >> $reports/slack_before_repair.txt

# Slew, setup and hold repair on the current estimate, the delay cells kept
# for hold
proc repair_change {} {
  global slew_margin cap_margin setup_margin hold_margin
  set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  set_dont_use $delay_cells
  repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
}
repair_change

# Legalization of new and resized cells alone
proc legalize_changed {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_changed $cells_before
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max > $reports/slack_repaired.txt
report_worst_slack -min >> $reports/slack_repaired.txt

file delete $reports/congestion_after_repair.rpt
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $reports/congestion_after_repair.rpt -verbose
if {[file exists $reports/congestion_after_repair.rpt]} { error "global routing after repair left overflow, see $reports/congestion_after_repair.rpt" }

# Second round on the routes that the detailed route will follow, as in the
# global-route stage. With one round the detailed route read -40.3 ps of
# setup and -12.2 ps of hold where the estimate had +17.1 and +11.2 ps.
estimate_parasitics -global_routing
report_worst_slack -max > $reports/slack_before_second_round.txt
report_worst_slack -min >> $reports/slack_before_second_round.txt
repair_change
global_route -start_incremental
legalize_changed $cells_before
check_placement -verbose
global_connect
file delete $reports/congestion_second_round.rpt
global_route -end_incremental -congestion_report_file $reports/congestion_second_round.rpt
if {[file exists $reports/congestion_second_round.rpt]} { error "global routing after the second repair left overflow, see $reports/congestion_second_round.rpt" }
estimate_parasitics -global_routing
report_worst_slack -max > $reports/slack_second_round.txt
report_worst_slack -min >> $reports/slack_second_round.txt

# As in the flow's route stage, the router's own markers do not end the
# stage, and sign-off's DRC reads the layout
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
puts "reroute: [drt::detailed_route_num_drvs] markers after the detailed route"
write_db $out/route.odb
