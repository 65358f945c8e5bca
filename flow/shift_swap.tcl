# Threshold swaps for scan shift hold on the routed database of the swap stage
#
# The shift stage repairs hold in scan shift mode on the global route. The
# stages after it time the functional mode, where the reset ports' removal is
# not checked, so their repairs, routes and swaps move those paths unseen: the
# core reset synchronizer of top-27 reached sign-off 0.08 ps short of removal
# in shift at FF. This stage times scan shift from its own extraction, at SS
# and FF, and gives each cell on the data part of a shift hold or removal
# path under the hold margin the next slower threshold variant, as the swap
# stage does in the functional mode. A swap changes no pin and no wire. It
# stays where the endpoint's shift slack rises and the cell's shift setup
# slack keeps the setup margin. The stage fails if a shift hold or removal
# path still misses, if a swapped cell's functional setup slack (scan enable
# held low) falls under the setup margin, or if the functional worst setup
# slack falls under the margin. Reports in shift_swap/: slack_before.txt and
# slack_after.txt in shift, and changes.txt with each swap's functional setup.

set input_db $::env(OUT)/swap.odb
set shift_timing 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
source [file join [file dirname [info script]] swap_cells.tcl]
set ::clock_tree_built 1
set shift_sdc $::env(SDC)
set func_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set reports $out/shift_swap
file mkdir $reports

foreach {name flow_value} [list ECO_SETUP_MARGIN $setup_margin ECO_HOLD_MARGIN $hold_margin] {
  set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $flow_value}]
  if {![string is double -strict $value]} { error "$name is not a number: $value" }
  set swap_margin($name) $value
}

# The port budgets count from the mean clock arrival when the constraints are
# read, so each reading follows the parasitics
proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc write_shift_report {file} {
  report_worst_slack -min > $file
  report_worst_slack -max >> $file
  report_checks -path_delay min -group_path_count 10 -format end >> $file
}

# A master swap calls the global router's callbacks, which need its grid. The
# route itself is not used, and the routed wires go back before the database
# is written.
set_routing_layers {*}[dict get $clock_routing_layers $design]
global_route -congestion_iterations 30 -allow_congestion
source [file join [file dirname [info script]] pin_contacts.tcl]
set wires [wire_copies $block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/input.spef
read_spef $reports/input.spef

# Shift hold and removal paths under the margin, with the cells on their data part
read_mode $shift_sdc
write_shift_report $reports/slack_before.txt
set paths [data_drivers [find_timing_paths -path_delay min -slack_max $swap_margin(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1]]
set candidates [lsort -unique [concat {*}[lmap path $paths { lindex $path 1 }]]]
puts "shift swap: [llength $paths] shift hold paths under the margin, [llength $candidates] cells on their data part"

set hold_swaps {}
set originals [dict create]
foreach hold_path $paths {
  lassign $hold_path endpoint drivers
  set endpoint [get_pins $endpoint]
  foreach driver $drivers {
    set pin [get_pins $driver]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    while {[get_property $endpoint slack_min] < $swap_margin(ECO_HOLD_MARGIN) && [set slower [variant $inst -1]] ne ""} {
      set slack [get_property $endpoint slack_min]
      set before [$inst getMaster]
      $inst swapMaster $slower
      if {[get_property $endpoint slack_min] <= $slack || [get_property $pin slack_max] < $swap_margin(ECO_SETUP_MARGIN)} {
        $inst swapMaster $before
        break
      }
      if {![dict exists $originals $driver]} { dict set originals $driver $before }
      lappend hold_swaps $driver
    }
  }
}
puts "shift swap: [llength $hold_swaps] swaps to a slower cell on [dict size $originals] cells"
write_shift_report $reports/slack_after.txt
set shift_worst [worst_slack -min]
if {$shift_worst < 0} { error [format "scan shift hold or removal still misses by %.2f ps, see %s" $shift_worst $reports/slack_after.txt] }

# Functional setup, with the scan enable held low as in the functional mode.
# OpenSTA keeps the exceptions of an earlier reading, and the functional
# constraints restate each exception of the shift constraints for the same
# points, so this reading comes after the shift mode and the session does not
# time shift again. A swapped cell whose setup slack is under the setup margin
# and lower than with its old variant stops the stage, as does a lower worst
# setup slack under the margin.
proc swap_all {masters} {
  dict for {driver master} $masters {
    [[sta::sta_to_db_pin [get_pins $driver]] getInst] swapMaster $master
  }
}
set summary [open $reports/changes.txt w]
puts $summary "cells swapped [dict size $originals]"
if {[dict size $originals]} {
  read_mode $func_sdc
  set_case_analysis 0 [get_ports scan_en]
  set swapped_masters [dict map {driver master} $originals {
    [[sta::sta_to_db_pin [get_pins $driver]] getInst] getMaster
  }]
  set worst_after [worst_slack -max]
  set after [dict map {driver master} $originals { get_property [get_pins $driver] slack_max }]
  swap_all $originals
  set worst_before [worst_slack -max]
  set before [dict map {driver master} $originals { get_property [get_pins $driver] slack_max }]
  swap_all $swapped_masters
  dict for {driver master} $originals {
    set inst [[sta::sta_to_db_pin [get_pins $driver]] getInst]
    set line [format "swapped %s %s %s, functional setup %.2f to %.2f ps" [$inst getName] [$master getName] [[$inst getMaster] getName] \
      [dict get $before $driver] [dict get $after $driver]]
    puts $summary $line
    puts "shift swap: $line"
    if {[dict get $after $driver] < $swap_margin(ECO_SETUP_MARGIN) && [dict get $after $driver] < [dict get $before $driver]} {
      close $summary
      error "shift swap of [$inst getName] lowers its functional setup slack under the margin: $line"
    }
  }
  puts [format "shift swap: functional worst setup %.2f ps with the old variants, %.2f ps with the swaps" $worst_before $worst_after]
  if {$worst_after < min($worst_before, $swap_margin(ECO_SETUP_MARGIN))} {
    close $summary
    error "the shift swaps lower the functional worst setup slack from $worst_before to $worst_after ps"
  }
}
close $summary

# Every net keeps its wire
dict for {name copy} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "$name lost its wire" }
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}

write_db $out/shift_swap.odb
