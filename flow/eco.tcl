# Timing ECO on the routed top

set input_db $::env(OUT)/route.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $out/eco
file mkdir $reports
set block [ord::get_db_block]

# Global route with the settings of grt.tcl, for the parasitics of repair
set_routing_layers {*}[dict get $clock_routing_layers $design]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2
if {$design eq "l1i_top"} {
  set_global_routing_layer_adjustment M6-M7 0.1
}
set congestion_iterations [dict get {l1i_slice 100 l1i_top 30} $design]
file delete $reports/congestion.rpt
global_route -congestion_iterations $congestion_iterations -allow_congestion -congestion_report_file $reports/congestion.rpt
if {[file exists $reports/congestion.rpt]} { error "global routing left overflow, see $reports/congestion.rpt" }
estimate_parasitics -global_routing
report_worst_slack -max > $reports/slack_before.txt
report_worst_slack -min >> $reports/slack_before.txt
report_tns >> $reports/slack_before.txt

# Cells and nets before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Repair. The route after the global-route stage's repair can run a net
# differently from the one that repair saw: a scan input of slice 3 came out at
# 85 fF and 1.3 ns of slew.
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# The detailed router keeps the wires of every net whose pins stayed put
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]] + [llength [$net getBTerms]]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"

# Guides for the nets to route again. The incremental global route stopped
# during repair with an edge usage of 65,534 (GRT-0229), so the route is
# made again in full.
file delete $reports/congestion_after_repair.rpt
global_route -congestion_iterations $congestion_iterations -allow_congestion -congestion_report_file $reports/congestion_after_repair.rpt
if {[file exists $reports/congestion_after_repair.rpt]} { error "global routing after the ECO left overflow, see $reports/congestion_after_repair.rpt" }

detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
write_db $out/eco.odb
