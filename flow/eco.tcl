# Timing ECO on the routed database, or a second pass on its own result
# (ECO_INPUT eco, ECO_STAGE eco2)

set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set input_db $::env(OUT)/$eco_input.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $out/$eco_stage
file mkdir $reports
set block [ord::get_db_block]

# The router's checker on the routed database as it comes. Slice-23, which
# passes sign-off's DRC, reads 226 markers here (end-of-line keep-outs and
# spacing at cells), and the checks below count only markers that were not
# there before.
drt::check_drc -output_file $reports/drc_before.rpt

# Margins of this stage alone, to give it work on a design that already closes
foreach {name flow_value} [list ECO_SETUP_MARGIN $setup_margin ECO_HOLD_MARGIN $hold_margin] {
  set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $flow_value}]
  if {![string is double -strict $value]} { error "$name is not a number: $value" }
  set eco_margin($name) $value
}

proc write_slack_report {file} {
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
}

source [file join [file dirname [info script]] net_pins.tcl]
source [file join [file dirname [info script]] pin_contacts.tcl]
source [file join [file dirname [info script]] route_rounds.tcl]


# Copies of the routed wires: the untouched nets get them back before the
# route (200,000 violations on the slice's first round with the ordered ones)
set wires [wire_copies $block]

# Nets that come without wires, such as those of a functional change made
# before this stage, are routed here with the nets that it changes
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}

# Extraction of the routed design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/route.spef

# Early clock gates of the top. The clock tree stage balances the top's
# groups on estimated wires, and on the routed tree of top-18 two pool gates
# reached their first registers at 394.8 and 395.6 ps at SS, every other group
# at 416.6 ps or later, which made 106.4 ps of skew across both levels. A gate
# whose earliest register leads the slices' registers (the earliest slice
# clock pin plus the slice's mean latency) by more than one delay step gets a
# chain of delay buffers at its clock pin. The chains go in before the global
# route of every net, which routes them, and count as added cells.
set clock_delays {}
set clock_copies {}
set clock_cells {}
set pin_buffers {}
if {$design eq "l1i_top"} {
  source [file join [file dirname [info script]] clock_latency.tcl]
  read_spef $reports/route.spef
  sta::worst_slack_cmd max
  set slice_latency [string trim [read [open $::env(SLICE_LATENCY)]]]
  set slice_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "l1i_slice"} { lappend slice_pins [pin_latency [$inst findITerm clk]] }
  }
  set floor [expr {[tcl::mathfunc::min {*}$slice_pins] + $slice_latency - $delay_step_ps}]
  set delay_master [[ord::get_db] findMaster $delay_buffer]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set arrivals {}
    foreach pin [register_clock_pins [[$gate findITerm GCLK] getNet]] {
      set arrival [pin_latency $pin]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} continue
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set count [expr {int(ceil(($floor - $earliest) / $delay_step_ps))}]
    if {$count < 1} continue
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
      set name "eco_clock_delay_[$gate getId]_$stage"
      set delay [odb::dbInst_create $block $delay_master $name]
      lappend clock_cells $name
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set source [$clock_pin getNet]
      $clock_pin disconnect
      [$delay findITerm A] connect $source
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
      $clock_pin connect $net
    }
    lappend clock_delays [$gate getName]
    puts [format "ECO: clock gate %s, first register at %.1f ps against %.1f ps, %d delay buffers" [$gate getName] $earliest $floor $count]
  }

  # Registers whose clock pin reads more than sign-off's 60 ps of clock slew
  # at SS on the routed tree. Top-19 had one, cmd_prefix[107] at 66.1 ps (63.1
  # at TT), placed 73 um south of its buffer and of the ten other registers on
  # its net. Each gets a copy of its buffer beside it, fed from that buffer's
  # input, so that the long wire moves ahead of the stage and the register's
  # latency stays about the same.
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 60.0} continue
    set clock_pin [sta::sta_to_db_pin $pin]
    set source [$clock_pin getNet]
    set buffer ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "clock pin [get_full_name $pin] reads $slew ps behind a driver that is not a buffer"
    }
    set register [$clock_pin getInst]
    set name "eco_clock_copy_[$register getId]"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    lappend clock_cells $name
    lassign [$register getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lappend clock_copies [$register getName]
    puts [format "ECO: clock pin %s at %.1f ps, a copy of %s beside it" [get_full_name $pin] $slew [$buffer getName]]
  }

  # Slice pins over their slew limit, in the second pass. Repair buffers an
  # input's net along its route and then times the last stretch without its
  # wire: top-20's second pass, run with repair on these nets, took
  # u_slice1/dec_window[58] from 101.9 to 159.0 ps in its own estimate, and it
  # left the outputs (u_slice6/res_state[109] at 112.5 ps) as they were. Each
  # pin gets a buffer of its own 2 um outside the slice's keep-out, so that the
  # long wire ends at a buffer input, whose limit is 320 ps, or starts at a
  # buffer output.
  if {$eco_input ne "route"} {
    report_check_types -max_slew -violators > $reports/slice_pin_slew.txt
    set pin_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$primary]
    set report [open $reports/slice_pin_slew.txt]
    foreach line [split [read $report] "\n"] {
      if {![string match *VIOLATED* $line]} continue
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)\s*$} $line -> pin_name limit slew slack]} { error "unread line in $reports/slice_pin_slew.txt: $line" }
      set pin [sta::sta_to_db_pin [get_pins $pin_name]]
      set slice [$pin getInst]
      if {[[$slice getMaster] getName] ne "l1i_slice"} continue
      set source [$pin getNet]
      set slice_box [$slice getBBox]
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set outside [expr {int((2.0 + $halo_y) * [$block getDbUnitsPerMicron])}]
      if {[$pin_box yMin] - [$slice_box yMin] < [$slice_box yMax] - [$pin_box yMax]} {
        set y [expr {[$slice_box yMin] - $outside}]
      } else {
        set y [expr {[$slice_box yMax] + $outside}]
      }
      set name "eco_slice_pin_[$slice getId]_[[$pin getMTerm] getId]"
      set buffer [odb::dbInst_create $block $pin_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      $pin disconnect
      $pin connect $net
      if {[$pin isInputSignal]} {
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
      } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $source
      }
      lappend pin_buffers $name
      puts [format "ECO: slice pin %s at %s ps, a buffer beside it" $pin_name $slew]
    }
    close $report
  }
  global_connect
}

# Global route of every net, with the settings of the global-route stage.
# Repair buffers a net along its global route and reroutes the nets it changes.
# The router gives a net with wires no route, and neither do the guides of the
# routed database give a whole tree, so repair stopped at RSZ-0074 on both:
# the routed wires go first.
dict for {name copy} $wires {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set_routing_layers {*}[dict get $clock_routing_layers $design]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2
if {$design eq "l1i_top"} {
  set_global_routing_layer_adjustment M6-M7 0.1
}
set congestion_iterations [dict get {l1i_slice 100 l1i_top 30} $design]
global_route -congestion_iterations $congestion_iterations -allow_congestion

# Timing on the extracted parasitics. The global route has just replaced them
# by its own estimates, so they are read again after it. Repair takes
# detailed routing as its source and then keeps these values for the nets it
# leaves alone and estimates a net it changes from that net's new global
# route. Without the source set, repair_design warns EST-0027 and times the
# changed nets by wire load.
read_spef $reports/route.spef
est::set_parasitics_src detailed_routing
write_slack_report $reports/slack_before.txt

# Cells and nets before repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach name [concat $clock_cells $pin_buffers] { dict unset cells_before $name }
set pins_before [net_pins]

# A late functional change, a Tcl file of netlist edits, goes in before repair
if {$eco_input eq "route" && [info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
  source $::env(ECO_CHANGES)
}


# Repair. The delay cells that the tree settings allow for hold repair are
# barred from slew and setup repair, which had taken HB1xp67 as a repeater
# (323 ps of slew on the slice, setup from -73 to -263 ps on the top).
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set_dont_use $delay_cells

# With the detailed route as its parasitic source, repair times a net that it
# has just made without its wire until the next repair command updates its
# changes from their global routes, so a repeater that it places can be judged
# too weak. Top-20's first pass left wire32656, a BUFx2 driving 133 um to four
# pins, at 402.8 ps after the route. The second pass sees such nets extracted,
# and runs electrical repair once more after setup repair, on those updates.
#
# The nets of the slices' pins stay out of electrical repair. On the inputs it
# split them with BUFx2 repeaters that left 246.6 ps at u_slice1/dec_window[20]
# after the route (top-19's fourth trial), and in top-20's second pass it took
# u_slice1/dec_window[59], which met its limit, to 182.8 ps in its own
# estimate. The second pass gives the pins over their limit a buffer each
# instead (above).
set slice_pin_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l1i_slice"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ($eco_input eq "route" || ![$iterm isOutputSignal])} continue
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend slice_pin_nets [get_nets -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
}
proc repair_off_slice_pins {nets} {
  global slew_margin cap_margin
  if {[llength $nets]} { set_dont_touch $nets }
  repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
  if {[llength $nets]} { unset_dont_touch $nets }
}
repair_off_slice_pins $slice_pin_nets
repair_timing -setup -setup_margin $eco_margin(ECO_SETUP_MARGIN) -repair_tns 100
if {$eco_input ne "route"} { repair_off_slice_pins $slice_pin_nets }
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_margin(ECO_HOLD_MARGIN) -max_buffer_percent 30
write_slack_report $reports/slack_repaired.txt

# Legalize the new and resized cells only: every other cell is locked in place
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Incremental global route of the changed nets
file delete $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
if {[file exists $reports/congestion.rpt]} { error "incremental global route left overflow, see $reports/congestion.rpt" }

# Changed cells and the nets to route again: nets of a new, resized or moved
# cell, and nets whose pins changed
set added {}
set resized {}
set moved {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    set changed 0
    if {$master ne [[$inst getMaster] getName]} { lappend resized $name; set changed 1 }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend moved $name; set changed 1 }
    if {!$changed} continue
  } else {
    lappend added $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set pins_after [net_pins]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
}
foreach name $unrouted {
  if {[$block findNet $name] ne "NULL"} { dict set touched $name 1 }
}

set summary [open $reports/changes.txt w]
puts $summary "setup margin $eco_margin(ECO_SETUP_MARGIN) ps, hold margin $eco_margin(ECO_HOLD_MARGIN) ps"
puts $summary "cells added [llength $added], removed $removed, resized [llength $resized], moved [llength $moved], nets routed again [dict size $touched]"
foreach name $added { puts $summary "added $name" }
foreach name $resized { puts $summary "resized $name" }
foreach name $moved { puts $summary "moved $name" }
foreach name [lsort [dict keys $touched]] { puts $summary "net $name" }
close $summary
puts "ECO: [llength $added] cells added, $removed removed, [llength $resized] resized, [llength $moved] moved, [dict size $touched] nets routed again"

# Pin access on the new placement while no net has wires. With the wires in
# place the router finds fewer access points, and a pin can then be left with
# access points only in a neighbouring worker (DRT-1231 on the slice).
pin_access

# A kept wire that runs along a pin shape above M1 (the scan enable, data and
# scan input pins of the scan flops carry M2 shapes) and meets it outside the
# gcell of the pin's access point stops the router: a worker that clips the
# wire at its edge finds the pin there but none of its access points
# (DRT-1231 on entry[595]$_DFF_P_/SE of the slice, at x = 55.86 um, a worker
# edge). Such nets are routed again with the touched ones.
set contact_nets {}
dict for {name copy} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} continue
  if {[catch {wire_off_access $net $copy} off_access]} { error "pin contacts of $name: $::errorInfo" }
  if {$off_access} {
    lappend contact_nets $name
    dict set touched $name 1
  }
}
puts "ECO: [llength $contact_nets] kept nets routed again for a wire along a pin"

# Kept wires over the new, resized and moved cells. On top-19's second trial
# the router's repair rounds left 13 shorts on M2 between kept wires and the
# pins of new repair cells (25 markers after 21 rounds), so a kept net with a
# wire or via on M1 or M2 over such a cell is routed again as well.
set cell_boxes {}
foreach name [concat $added $resized $moved] {
  set box [[$block findInst $name] getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set tile [expr {2 * [$block getDbUnitsPerMicron]}]
set tiles [box_tiles $cell_boxes $tile]
set cell_nets {}
dict for {name copy} $wires {
  if {[dict exists $touched $name] || [$block findNet $name] eq "NULL"} continue
  if {[wire_meets_boxes $copy {M1 M2} $tiles $tile]} {
    lappend cell_nets $name
    dict set touched $name 1
  }
}
puts "ECO: [llength $cell_nets] kept nets routed again for a wire over a changed cell"

# Kept nets of a rule wider than the layer, the top's clock trunk at three
# times the width on M6 and M7, are routed again as well. The router holds
# the spacing that such a wire needs only while it routes the net itself, and
# top-19's rerouted nets ran on M6 at 0.064 um beside clock_split_4_net and
# clock_split_8_net, where the spacing table asks 0.072 um at the trunk's
# width (nine markers in sign-off's routing check).
set rule_nets {}
dict for {name copy} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name] || [$net getNonDefaultRule] eq "NULL"} continue
  set wide 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [[$net getNonDefaultRule] getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} { set wide 1 }
  }
  if {$wide} {
    lappend rule_nets $name
    dict set touched $name 1
  }
}
puts "ECO: [llength $rule_nets] kept nets of a wide rule routed again"

# Untouched nets get their wires back, and the touched nets are routed again.
# The detailed router leaves a net with wires alone in its first rounds, but
# it assigns tracks to every net with guides, and those tracks short the old
# wires, so only the touched nets keep guides.
set kept_prints [dict create]
set kept_guides [dict create]
set originals [dict create]
dict for {name copy} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    odb::dbWire_destroy $copy
    continue
  }
  set original [odb::dbWire_create $block]
  $original append $copy
  dict set originals $name $original
  $copy attach $net
  dict set kept_guides $name [net_guides $net]
  $net clearGuides
  dict set kept_prints $name [wire_print $net]
}


# New markers: those that the router's checker did not read on the database
# as it came (same type and layer, overlapping boxes). The router reads
# markers among kept wires that the checker does not, such as 125 between the
# slice's clock nets and the rails on M1 and M2, where the full route had
# tapered the clock nets' rule at the pins, so its first report's markers
# among kept wires alone count as read before the stage too (below).
set before [dict create]
foreach marker [read_markers $reports/drc_before.rpt] {
  lassign $marker type layer x1 y1 x2 y2
  dict lappend before "$type|$layer" [list $x1 $y1 $x2 $y2]
}
proc new_markers {markers before} {
  set found {}
  foreach marker $markers {
    lassign $marker type layer x1 y1 x2 y2
    set old 0
    if {[dict exists $before "$type|$layer"]} {
      foreach box [dict get $before "$type|$layer"] {
        lassign $box old_x1 old_y1 old_x2 old_y2
        if {$old_x1 <= $x2 && $old_x2 >= $x1 && $old_y1 <= $y2 && $old_y2 >= $y1} { set old 1; break }
      }
    }
    if {!$old} { lappend found $marker }
  }
  return $found
}
set changed_objects [dict create]
foreach name [dict keys $touched] { dict set changed_objects net:$name 1 }
foreach name [concat $added $resized $moved] { dict set changed_objects inst:$name 1 }

# Detailed route in single rounds (flow/route_rounds.tcl) on the access
# points found above. The route ends when no marker is new, or when the
# schedule ends.
set rounds $route_schedule

# Rip-up around the markers that a route leaves new. On the late change's
# slice they stayed in four spots of a few um each, shorts on M2 between kept
# wires and the change's nets at old cells' pins (46 to 75 new markers after
# 24 rounds, second placement), which the repair rounds never cleared because
# they route the kept nets there only in part. Once the schedule has run and
# three rounds pass without a new low, every net with a wire on M1 to M3 near
# such a marker loses its wires, a kept one gets its guides back, and the
# router routes them all again; the spot grows by 2 um each time. The rip-up
# waits for the schedule's later rounds, which raise the marker costs: on
# top-21 (fifth trial) it came at round 10 with one marker left, and the
# routes after it ended with two.
set ripped_nets {}
set rip_attempts 3
set stall_rounds 3
set guides_touched [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set guides_touched $name [net_guides $net]
}
set read_in [dict create]
set total_rounds 0
for {set attempt 0} {1} {incr attempt} {
  foreach file [glob -nocomplain $reports/drc.rpt-*.rpt] { file delete $file }
  detailed_route -no_pin_access -single_step_dr -output_drc $reports/drc.rpt -drc_report_iter_step 1 -verbose 1

  # The router writes no marker report for its round 0. When the schedule
  # ends with new markers left, its last eight rounds run again for as long as
  # each such pass leaves fewer: on the late change's slice the last rounds of
  # the schedule took the markers from 205 to 87 (slice-23-late, second
  # placement).
  set done 0
  set seen {}
  set schedule $rounds
  set tail_best ""
  set best_new ""
  set best_round 0
  unset -nocomplain round_markers
  while {$done < [llength $schedule]} {
    set round [lindex $schedule $done]
    lassign $round size offset iterations drc_scale marker_scale fixed_scale mode follow_guide
    drt::step_dr $size $offset $iterations [expr {int($drc_scale * $shape_cost)}] [expr {int($marker_scale * $marker_cost)}] \
      [expr {int($fixed_scale * $shape_cost)}] 0.95 $mode $follow_guide
    incr done
    incr total_rounds
    set written {}
    foreach file [glob -nocomplain $reports/drc.rpt-*.rpt] {
      if {$file ni $seen} { lappend written $file }
    }
    set seen [concat $seen $written]
    if {$done == 1 && ![llength $written]} continue

    # The router skips a round that it judges useless (DRT-0200) and then
    # writes no report; its count must then be that of the round before
    if {![llength $written]} {
      if {![info exists round_markers] || [llength $round_markers] != [drt::detailed_route_num_drvs]} {
        error "the router wrote no marker report in round $done, and its count is not that of the round before"
      }
      puts "ECO: route $attempt, round $done skipped by the router"
    } elseif {[llength $written] != 1} {
      error "the router wrote [llength $written] marker reports in round $done"
    } else {
      set round_markers [read_markers [lindex $written 0]]
      if {[llength $round_markers] != [drt::detailed_route_num_drvs]} { error "[lindex $written 0] lists [llength $round_markers] markers where the router counted [drt::detailed_route_num_drvs]" }
    }

    # The first report's markers among kept wires alone join those read
    # before the stage, since the incremental rounds route no kept net: they
    # come from the router's reading of the kept wires. A repair round can
    # route a kept net again, so from then on a new marker counts whatever
    # its nets.
    if {$attempt == 0 && [llength $seen] == 1} {
      foreach marker $round_markers {
        lassign $marker type layer x1 y1 x2 y2 sources
        set kept 1
        foreach source [split $sources " "] {
          if {[dict exists $changed_objects $source]} { set kept 0 }
        }
        if {!$kept} continue
        dict lappend before "$type|$layer" [list $x1 $y1 $x2 $y2]
        dict lappend read_in "$type|$layer" [list $x1 $y1 $x2 $y2]
      }
    }
    set new_found [new_markers $round_markers $before]
    puts "ECO: route $attempt, round $done, [llength $round_markers] markers, [llength $new_found] new"
    if {![llength $new_found]} break
    if {$best_new eq "" || [llength $new_found] < $best_new} {
      set best_new [llength $new_found]
      set best_round $done
    }
    if {$attempt < $rip_attempts && $done >= [llength $rounds] && $done - $best_round >= $stall_rounds} break
    if {$done == [llength $schedule] && ($tail_best eq "" || [llength $new_found] < $tail_best)} {
      set tail_best [llength $new_found]
      lappend schedule {*}[lrange $rounds end-7 end]
    }
  }
  drt::step_end
  if {![llength $new_found] || $attempt == $rip_attempts} break

  # The spots: each new marker's box grown on every side
  set grow [expr {2 * ($attempt + 1) * [$block getDbUnitsPerMicron]}]
  set spots {}
  foreach marker $new_found {
    lassign $marker type layer x1 y1 x2 y2
    set scale [$block getDbUnitsPerMicron]
    lappend spots [list [expr {int($x1 * $scale) - $grow}] [expr {int($y1 * $scale) - $grow}] [expr {int($x2 * $scale) + $grow}] [expr {int($y2 * $scale) + $grow}]]
  }
  set spot_tiles [box_tiles $spots $tile]
  set spot_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $guides_touched $name] && ![dict exists $kept_guides $name]} continue
    if {[wire_meets_boxes [$net getWire] {M1 M2 M3} $spot_tiles $tile]} { lappend spot_nets $net }
  }

  # Only the nets of the spots keep guides, since the router gives tracks to
  # every net with guides (see above)
  foreach net [$block getNets] { $net clearGuides }
  foreach net $spot_nets {
    set name [$net getName]
    odb::dbWire_destroy [$net getWire]
    if {[dict exists $guides_touched $name]} {
      set guides [dict get $guides_touched $name]
    } else {
      set guides [dict get $kept_guides $name]
    }
    give_guides $net $guides
    if {[dict exists $originals $name]} {
      odb::dbWire_destroy [dict get $originals $name]
      dict unset originals $name
      dict unset kept_prints $name
    }
    if {$name ni $ripped_nets} { lappend ripped_nets $name }
    dict set touched $name 1
  }
  puts "ECO: route $attempt left [llength $new_found] new markers, [llength $spot_nets] nets in [llength $spots] spots routed again"
}
set markers [drt::detailed_route_num_drvs]
puts "ECO: detailed route ended after $total_rounds rounds in [expr {$attempt + 1}] routes with $markers markers"

# Every touched net must have wires now: the markers count no open net
set open_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open_nets $name }
}
if {[llength $open_nets]} { error "the detailed route left [llength $open_nets] touched nets without wires, such as [lrange $open_nets 0 4]" }

# A kept net that the router changed as it read it in, and left with a
# marker of that first report, gets its own wires back. The router adds
# patches and other vias to kept wires: in every top trial it put an M4 patch
# on net22685 at the pin of _116599_, 0.05 um from a VSS via (seven markers),
# which its repair rounds never cleared, while route.odb's wire there passes
# sign-off's DRC.
set final_markers [read_markers $reports/drc.rpt]
if {[llength $final_markers] != $markers} { error "$reports/drc.rpt lists [llength $final_markers] markers where the router counted $markers" }
set restored {}
foreach marker $final_markers {
  if {[llength [new_markers [list $marker] $read_in]]} continue
  foreach source [split [lindex $marker 6] " "] {
    set name [string range $source 4 end]
    if {![string match net:* $source] || ![dict exists $originals $name] || $name in $restored} continue
    set net [$block findNet $name]
    if {[wire_print $net] eq [dict get $kept_prints $name]} continue
    odb::dbWire_destroy [$net getWire]
    [dict get $originals $name] attach $net
    dict unset originals $name
    if {[wire_print $net] ne [dict get $kept_prints $name]} { error "$name did not get its own wires back" }
    lappend restored $name
  }
}
dict for {name original} $originals { odb::dbWire_destroy $original }
puts "ECO: [llength $restored] kept nets given their own wires back: $restored"
set rerouted_kept {}
dict for {name print} $kept_prints {
  if {[wire_print [$block findNet $name]] ne $print} { lappend rerouted_kept $name }
}

# None of the router's markers may be new: each must have been read before
# the stage or in the first report among kept wires alone
set violations [llength [new_markers $final_markers $before]]

set summary [open $reports/changes.txt a]
puts $summary "clock gates given delay buffers [llength $clock_delays]: $clock_delays"
puts $summary "registers given a copy of their clock buffer [llength $clock_copies]: $clock_copies"
puts $summary "slice pins given a buffer [llength $pin_buffers]: $pin_buffers"
puts $summary "kept nets routed again for a wire along a pin [llength $contact_nets]"
foreach name $contact_nets { puts $summary "contact $name" }
puts $summary "kept nets routed again for a wire over a changed cell [llength $cell_nets]"
foreach name $cell_nets { puts $summary "over $name" }
puts $summary "kept nets of a wide rule routed again [llength $rule_nets]: $rule_nets"
puts $summary "kept nets given their own wires back [llength $restored]: $restored"
puts $summary "nets routed again around new markers [llength $ripped_nets]"
foreach name $ripped_nets { puts $summary "spot $name" }
puts $summary "router's checker before the stage [llength [read_markers $reports/drc_before.rpt]] markers; detailed routes [expr {$attempt + 1}], rounds $total_rounds, markers $markers, new ones $violations; untouched nets whose wires changed [llength $rerouted_kept]"
foreach name $rerouted_kept { puts $summary "changed $name" }
close $summary
puts "ECO: $markers markers after the route, $violations of them new, [llength $rerouted_kept] untouched nets changed"
# A route that fails still leaves its database in the reports, to read the
# markers' wires
if {$violations != 0} {
  write_db $reports/unfinished.odb
  error "the detailed route left $violations new markers, see $reports/drc.rpt and $reports/unfinished.odb"
}

# The checkpoint gets its name last, after the timing of the new route, since
# the extraction orders the wires again
write_db $reports/eco.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco.spef
read_spef $reports/eco.spef
write_slack_report $reports/slack_after.txt
file rename -force $reports/eco.odb $out/$eco_stage.odb
