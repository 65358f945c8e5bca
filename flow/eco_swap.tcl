# Threshold swaps on the routed database of the timing ECO stage
#
# Every route of the ECO stage moves timing away from its repair: on top-21
# setup went from +5.35 ps after repair to -22.92 ps after the route, most of
# it on kept nets that the stage routes again (net18125, 19.1 to 27.7 fF). The
# threshold variants of an ASAP7 cell differ in their implant layers alone, so
# a swap changes no pin and no wire, and the extraction of this route stays
# exact. This stage makes only such swaps: faster cells for setup and for slew,
# slower ones for hold where setup has room.

set swap_input [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "eco"}]
set input_db $::env(OUT)/$swap_input.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $out/swap
file mkdir $reports

foreach {name flow_value} [list ECO_SETUP_MARGIN $setup_margin ECO_HOLD_MARGIN $hold_margin] {
  set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $flow_value}]
  if {![string is double -strict $value]} { error "$name is not a number: $value" }
  set swap_margin($name) $value
}

proc write_slack_report {file} {
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
}

# Repair swaps a master through the global router's callbacks, which need
# its grid: without a global route the first swap stopped the session
# (signal 11 in GlobalRouter::addDirtyNet). The route itself is not used.
set_routing_layers {*}[dict get $clock_routing_layers $design]
global_route -congestion_iterations 30 -allow_congestion

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/input.spef
read_spef $reports/input.spef
est::set_parasitics_src detailed_routing
write_slack_report $reports/slack_before.txt

set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

# Threshold variants, slowest first
set thresholds {R L SL}
proc variant {master threshold} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} { return "" }
  set other [[ord::get_db] findMaster $stem$threshold]
  return [expr {$other eq "NULL" ? "" : $other}]
}
proc threshold {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> threshold]} { return "" }
  return $threshold
}

# Setup. Repair times each net of a cell that it has swapped from the global
# route's estimate, and stopped at -7.92 ps on top-21 where the extraction of
# the same wires read -0.08 ps. The swaps change no wire, so the extraction is
# read again after each repair, and repair runs again on it while the worst
# slack improves.
set worst [sta::worst_slack_cmd max]
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -setup_margin $swap_margin(ECO_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -repair_tns 100
  read_spef $reports/input.spef
  set previous $worst
  set worst [sta::worst_slack_cmd max]
  puts [format "swap: setup round %d, worst slack %.2f ps on the extraction" $round [expr {$worst * 1e12}]]
  if {$worst >= $swap_margin(ECO_SETUP_MARGIN) * 1e-12 || $worst <= $previous} break
}

# Slew: the driver of a pin over its limit takes the next faster variant
# while that lowers the slew at the pin
report_check_types -max_slew -violators > $reports/slew_before.txt
set source [open $reports/slew_before.txt]
set slew_pins {}
foreach line [split [read $source] "\n"] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)\s*$} $line -> pin_name limit slew slack]} { error "unread line in $reports/slew_before.txt: $line" }
  lappend slew_pins $pin_name
}
close $source
set slew_swaps {}
foreach pin_name $slew_pins {
  set pin [get_pins $pin_name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set inst [[sta::sta_to_db_pin $driver] getInst]
  while {1} {
    set index [lsearch -exact $thresholds [threshold [$inst getMaster]]]
    if {$index < 0 || $index == [llength $thresholds] - 1} break
    set faster [variant [$inst getMaster] [lindex $thresholds [expr {$index + 1}]]]
    if {$faster eq ""} break
    set slew [get_property $pin slew_max]
    set before [$inst getMaster]
    $inst swapMaster $faster
    if {[get_property $pin slew_max] >= $slew} {
      $inst swapMaster $before
      break
    }
    lappend slew_swaps [$inst getName]
  }
}
puts "swap: [llength $slew_pins] pins over their slew limit, [llength [lsort -unique $slew_swaps]] drivers made faster"

# Hold: a cell on the data part of a failing hold path takes the next slower
# variant where the slack of every setup path through it stays above the
# margin. The paths are read first, since timing again drops them.
set hold_paths {}
foreach path_end [find_timing_paths -path_delay min -slack_max $swap_margin(ECO_HOLD_MARGIN) -group_path_count 300 -endpoint_path_count 1] {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver]} continue
    if {[$pin is_top_level_port]} { set drivers {}; continue }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} { set drivers {}; continue }
    lappend drivers [get_full_name $pin]
  }
  lappend hold_paths [list [get_full_name [$path_end pin]] $drivers]
}
set hold_swaps {}
array set hold_refused {setup 0 gain 0}
foreach hold_path $hold_paths {
  lassign $hold_path endpoint drivers
  set endpoint [get_pins $endpoint]
  foreach driver $drivers {
    set pin [get_pins $driver]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set index [lsearch -exact $thresholds [threshold [$inst getMaster]]]
    if {$index <= 0} continue
    set slower [variant [$inst getMaster] [lindex $thresholds [expr {$index - 1}]]]
    if {$slower eq ""} continue
    set slack [get_property $endpoint slack_min]
    set before [$inst getMaster]
    $inst swapMaster $slower
    if {[get_property $pin slack_max] < $swap_margin(ECO_SETUP_MARGIN)} {
      $inst swapMaster $before
      incr hold_refused(setup)
      continue
    }
    if {[get_property $endpoint slack_min] <= $slack} {
      $inst swapMaster $before
      incr hold_refused(gain)
      continue
    }
    lappend hold_swaps [$inst getName]
  }
}
puts "swap: [llength $hold_paths] hold paths under the margin, [llength $hold_swaps] swaps to a slower cell on them, $hold_refused(setup) refused for setup and $hold_refused(gain) for no gain"

set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} { error "the swaps added $name" }
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} { lappend swapped "$name [dict get $masters_before $name] [[$inst getMaster] getName]" }
}
set summary [open $reports/changes.txt w]
puts $summary "cells swapped [llength $swapped]"
foreach line $swapped { puts $summary "swapped $line" }
close $summary
puts "swap: [llength $swapped] cells take another threshold variant"

write_slack_report $reports/slack_after.txt
write_db $out/swap.odb
