# Late change, route of the whole changed slice
#
# The incremental route of the change's nets beside the kept wires never
# finished: 60 to 80 new markers stayed beside the decoders after a rip-up-all
# round, after padding the new cells, and after routing up to 9,322 nets
# again around the markers (slice-23-late). So every signal and clock net loses
# its wires here and the slice is routed again as the flow routes it, on the
# change's placement. Cells, pins and outline stay as the change left them.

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

# As in the flow's route stage, the router's own markers do not end the
# stage: the ECO stage after it counts only new ones, and sign-off's DRC
# reads the layout
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
puts "reroute: [drt::detailed_route_num_drvs] markers after the detailed route"
write_db $out/route.odb
