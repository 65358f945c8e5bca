# Late change, route of the whole changed slice
#
# The incremental route of the change's nets beside the kept wires never
# finished: 60 to 80 new markers stayed beside the decoders after a rip-up-all
# round, after padding the new cells, and after routing up to 9,322 nets
# again around the markers (slice-23-late). So every signal net loses its
# wires here and the slice is routed again as the flow routes it, on the
# change's placement, with the change's logic repaired first. Pins, outline and
# the place of every cell that keeps its master stay as the change left them.
#
# The clock nets that the change left with wires keep them. Routed again (full
# route 3), clock_root_net grew from 164 to 205 um and the slice's mean clock
# latency rose by 19.5 ps at SS. The port budgets count from the register
# nearest that mean, so hold repair then put a delay cell behind 124 result
# registers that had not moved, and their outputs left the slice 110 ps later
# than the signed-off slice's views give, which the kept top cannot absorb.

set input_db $::env(OUT)/change.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
source [file join [file dirname [info script]] pin_contacts.tcl]
source [file join [file dirname [info script]] route_rounds.tcl]
set block [ord::get_db_block]
set reports $out/reroute
file mkdir $reports

set clock_wires [dict create]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    if {[$net getSigType] eq "CLOCK"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      dict set clock_wires [$net getName] $copy
    } else {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  $net clearGuides
}
puts "reroute: $cleared nets lose their wires, [dict size $clock_wires] clock nets keep theirs"

# The clock nets are routed globally with the rest, so that their tracks count
# against the signal nets, and get their own wires back before the detailed
# route
dict for {name copy} $clock_wires {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}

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
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [[$inst getMaster] getName] }
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock latency,
# chosen as the constraints are read, so they are read again on this estimate
# rather than on the netlist without wires. The kept clock wires' own
# extraction is not read in, because a SPEF read after the estimate left every
# other net without parasitics (setup read +51.1 ps before repair).
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "reroute: mean clock latency [format %.1f [mean_clock_arrival core_clk SS]] ps at SS on the estimate"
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

# Pin access on the final placement while no net has wires, then the kept
# clock wires go back without guides. A kept wire that meets a pin outside the
# gcell of its access point stops the router (DRT-1231, see the ECO stage), so
# such a net is routed again.
pin_access
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set saved_guides [$net getName] [net_guides $net]
}

# Kept clock wires on M1 or M2 over a cell that repair added or resized here
# are routed again too. Fixed, such a wire left a repair buffer's pin without
# an access point that missed it: a short between net2654 and
# clknet_4_14_0_clock_gated_9 on M2 stayed through two rip-ups (full route
# 6), and the checker below does not see it, since nothing touches yet.
set cell_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set tile [expr {2 * [$block getDbUnitsPerMicron]}]
set cell_tiles [box_tiles $cell_boxes $tile]

set kept_prints [dict create]
set clock_rerouted {}
dict for {name copy} $clock_wires {
  set net [$block findNet $name]
  if {[wire_off_access $net $copy] || [wire_meets_boxes $copy {M1 M2} $cell_tiles $tile]} {
    odb::dbWire_destroy $copy
    lappend clock_rerouted $name
    continue
  }
  $copy attach $net
  $net clearGuides
  dict set kept_prints $name [wire_print $net]
}

# The kept wires against the new placement, before any signal net has wires.
# The router did not report a fixed wire that touches a cell's pin: after
# full route 7, without a router marker, sign-off's LVS found two shorts
# between kept wires and the M2 scan enable pins of new scan flops. So the router's checker reads the kept wires first, and every
# clock net named in its markers is routed again.
drt::check_drc -output_file $reports/drc_kept.rpt
set kept_markers [read_markers $reports/drc_kept.rpt]
set crowded {}
foreach marker $kept_markers {
  foreach source [split [lindex $marker 6] " "] {
    if {![string match net:* $source]} continue
    set name [string range $source 4 end]
    if {[dict exists $kept_prints $name] && $name ni $crowded} { lappend crowded $name }
  }
}
foreach name $crowded {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  give_guides $net [dict get $saved_guides $name]
  dict unset kept_prints $name
  lappend clock_rerouted $name
}
puts "reroute: [llength $kept_markers] markers on the kept clock wires, [llength $crowded] of their nets routed again: $crowded"
puts "reroute: [dict size $kept_prints] clock nets keep their wires, [llength $clock_rerouted] routed again for a wire along a pin, over a repaired cell or in a marker: $clock_rerouted"

# The kept clock wires become special wiring for the detailed route, so that
# the router takes them as it takes the rails and routes the other nets around
# them. The router does not hold a FIXED wire: with the kept wires FIXED, full
# route 12 ended its rounds at 116 markers between the clock gates' output and
# root nets and the rails, where the checker above had found none. A kept net's
# wire is set aside meanwhile and goes back after the route. The path iterator
# gives the segments and vias with their real widths but leaves out the
# wire's patches (RECT), which are read from the decoder.
proc hold_as_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  $paths begin $wire
  set boxes 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
  }
  odb::delete_dbWirePathShape $step
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths

  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      set last [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set last [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign $last x y
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx1 dy1 dx2 dy2
      odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      incr boxes
    }
  }
  odb::delete_dbWireDecoder $decoder

  set copy [odb::dbWire_create [$net getBlock]]
  $copy append $wire
  odb::dbWire_destroy $wire
  $net setSpecial
  return [list $copy $boxes]
}

# A held net back to its own wire, or without wires for the router
proc release_special {net copy} {
  $net destroySWires
  $net clearSpecial
  if {$copy ne ""} { $copy attach $net }
}

set held [dict create]
set held_boxes 0
dict for {name print} $kept_prints {
  lassign [hold_as_special [$block findNet $name]] copy boxes
  dict set held $name $copy
  incr held_boxes $boxes
}
puts "reroute: [dict size $held] kept clock nets held as special wiring, $held_boxes boxes"

# The checker again on the held shapes, which must give what it gave on the
# kept wires
drt::check_drc -output_file $reports/drc_held.rpt
set held_markers [read_markers $reports/drc_held.rpt]
puts "reroute: [llength $held_markers] markers on the held wiring, [llength $kept_markers] on the kept wires"
if {[llength $held_markers] > [llength $kept_markers]} { error "the held wiring has more markers than the kept wires, see $reports/drc_held.rpt" }

# Detailed route in single rounds. A plain route rips up every net of a
# worker in its first rounds, and broke 25 of the kept clock nets on its
# first round, so the first two rounds are incremental (every net without
# wires is routed) and the rest repair around the markers, on the ECO
# stage's schedule (flow/route_rounds.tcl). The router's markers do not end
# the stage, as in the flow's route stage, and sign-off's DRC reads the layout.
# The schedule also stops once three repair rounds have not lowered the
# count. Full route 11 held 116 markers (M1 and M2 spacing) from its 6th
# round to its 10th, at about 4.5 minutes a round, and the report that names
# their nets is written only when the rounds end.
proc route_rounds {rounds report} {
  global shape_cost marker_cost
  detailed_route -no_pin_access -single_step_dr -output_drc $report -verbose 1
  set done 0
  set fewest -1
  set stalled 0
  foreach round $rounds {
    lassign $round size offset iterations drc_scale marker_scale fixed_scale mode follow_guide
    drt::step_dr $size $offset $iterations [expr {int($drc_scale * $shape_cost)}] [expr {int($marker_scale * $marker_cost)}] \
      [expr {int($fixed_scale * $shape_cost)}] 0.95 $mode $follow_guide
    incr done
    set count [drt::detailed_route_num_drvs]
    puts "reroute: round $done, $count markers"
    if {$done >= 2 && $count == 0} break
    if {$done <= 2} continue
    if {$fewest < 0 || $count < $fewest} {
      set fewest $count
      set stalled 0
    } elseif {[incr stalled] >= 3} {
      puts "reroute: no fewer markers in three rounds, the rounds stop at $count"
      break
    }
  }
  drt::step_end
  return $done
}
set done [route_rounds $route_schedule $reports/drc.rpt]

# Markers that name no routed net lie between held wiring, rails and cells,
# which no round can move. Full routes 12 and 14 held 111 such markers from
# their 6th round on (clock vias and buffer pins against the M1 and M2 rails),
# on shapes that are the same in slice-24, whose sign-off DRC passes and whose
# router check finds none of them. Sign-off's DRC reads the result.
#
# The router keeps the markers of its earlier routes in its count and
# report: after full route 14's first rip-up every marker stood twice, so
# each is taken once.
proc split_markers {report} {
  global block held
  set routed {}
  set fixed {}
  set listed [read_markers $report]
  if {[llength $listed] != [drt::detailed_route_num_drvs]} {
    error "$report lists [llength $listed] markers where the router counted [drt::detailed_route_num_drvs]"
  }
  foreach marker [lsort -unique $listed] {
    set movable 0
    foreach source [split [lindex $marker 6] " "] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $held $name]} { set movable 1 }
    }
    if {$movable} { lappend routed $marker } else { lappend fixed $marker }
  }
  return [list $routed $fixed]
}
lassign [split_markers $reports/drc.rpt] routed_markers fixed_markers
puts "reroute: [llength $routed_markers] markers on routed nets, [llength $fixed_markers] on held wiring, rails and cells alone"

# Rip-up at the markers on routed nets that the schedule leaves. The nets
# named in them lose their wires and get their global route back, and only
# they are routed again, in the schedule's first rounds and its repair rounds.
# A second and third attempt add every net with a wire on M1 to M4 within 1
# and then 2 um of such a marker. Ripping up all nets within 2 um at once (692
# nets around 6 markers) started again from 3,673 markers. Held clock nets
# stay held: released into the rip-up, the 38 nets at full route 12's markers
# went from 116 markers to 1,173 and were still at 197 after 20 rounds.
set ripped {}
for {set attempt 1} {$attempt <= 3 && [llength $routed_markers] > 0} {incr attempt} {
  set scale [$block getDbUnitsPerMicron]
  set grow [expr {($attempt - 1) * $scale}]
  set spots {}
  set named {}
  foreach marker $routed_markers {
    lassign $marker type layer x1 y1 x2 y2 sources
    foreach source [split $sources " "] {
      if {[string match net:* $source]} { lappend named [string range $source 4 end] }
    }
    lappend spots [list [expr {int($x1 * $scale) - $grow}] [expr {int($y1 * $scale) - $grow}] [expr {int($x2 * $scale) + $grow}] [expr {int($y2 * $scale) + $grow}]]
  }
  set spot_nets {}
  foreach name [lsort -unique $named] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $held $name]} continue
    lappend spot_nets $net
  }

  if {$attempt > 1} {
    set spot_tiles [box_tiles $spots $tile]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || $net in $spot_nets} continue
      if {[wire_meets_boxes [$net getWire] {M1 M2 M3 M4} $spot_tiles $tile]} { lappend spot_nets $net }
    }
  }
  # A round without guides stops the router (DRT-0626, full route 9)
  if {![llength $spot_nets]} {
    puts "reroute: rip-up $attempt, no net to route again at [llength $routed_markers] markers"
    continue
  }
  foreach net [$block getNets] { $net clearGuides }
  foreach net $spot_nets {
    set name [$net getName]
    odb::dbWire_destroy [$net getWire]
    give_guides $net [dict get $saved_guides $name]
    if {$name ni $ripped} { lappend ripped $name }
  }
  puts "reroute: rip-up $attempt, [llength $spot_nets] nets at [llength $routed_markers] markers routed again"
  set last_report $reports/drc_spot$attempt.rpt
  incr done [route_rounds $route_schedule $last_report]
  lassign [split_markers $last_report] routed_markers fixed_markers
  puts "reroute: [llength $routed_markers] markers on routed nets, [llength $fixed_markers] on held wiring, rails and cells alone"
}
set markers [drt::detailed_route_num_drvs]

# The held clock nets get their own wires back, which must then match the
# signed-off slice's wires exactly
set changed_clock {}
dict for {name print} $kept_prints {
  set net [$block findNet $name]
  release_special $net [dict get $held $name]
  if {[wire_print $net] ne $print} { lappend changed_clock $name }
}

# Every net with two pins or more must have wires, since the markers count no
# open net
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} { error "the detailed route left [llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]" }

if {[llength $changed_clock]} {
  set changed [open $reports/changed_clock.txt w]
  puts $changed [join $changed_clock "\n"]
  close $changed
  write_db $reports/route_changed_clock.odb
  error "the detailed route changed [llength $changed_clock] kept clock nets, such as [lrange $changed_clock 0 4] (all in $reports/changed_clock.txt, database in $reports/route_changed_clock.odb)"
}
# The router's checker on the whole routed slice, clock wires included
drt::check_drc -output_file $reports/drc_routed.rpt
set checked [llength [read_markers $reports/drc_routed.rpt]]
puts "reroute: the router's checker finds $checked markers on the routed slice"

set summary [open $reports/route.txt w]
puts $summary "rounds $done, markers $markers ([llength $routed_markers] on routed nets, [llength $fixed_markers] on held wiring, rails and cells alone), checker markers $checked"
puts $summary "nets routed again around markers [llength $ripped]: $ripped"
puts $summary "clock nets kept [dict size $kept_prints], changed [llength $changed_clock]"
puts $summary "clock nets routed again for a wire along a pin, over a repaired cell or in a marker [llength $clock_rerouted]: $clock_rerouted"
close $summary
puts "reroute: $markers markers after $done rounds, [dict size $kept_prints] clock nets kept unchanged"
write_db $out/route.odb
