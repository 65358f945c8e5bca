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

# A master swap calls the global router's callbacks, which need its grid:
# without a global route the first swap stopped the session (signal 11 in
# GlobalRouter::addDirtyNet). The route itself is not used.
set_routing_layers {*}[dict get $clock_routing_layers $design]
global_route -congestion_iterations 30 -allow_congestion

# Copies of the routed wires, which go back before the database is written,
# so that the checkpoints of the flow keep the router's own order
source [file join [file dirname [info script]] pin_contacts.tcl]
set wires [wire_copies $block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/input.spef
read_spef $reports/input.spef
write_slack_report $reports/slack_before.txt

set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

# Threshold variants and the data part of a path
source [file join [file dirname [info script]] swap_cells.tcl]

# Setup: a cell on the data part of a failing path takes the next faster
# variant where that raises the endpoint's slack and keeps the cell's own
# hold slack above the margin, or where it was below, no lower. The
# resizer's own threshold repair is not used: on a routed database it takes
# the wires off every net of a cell that it swaps (123 nets open in top-21's
# GDS, found by sign-off's LVS), and the final stage's extraction then read
# those nets as bare pins (-0.08 ps of setup where the wires give -7.9 ps).
proc setup_swaps {pass} {
  global swap_margin
  set swapped {}
  for {set round 1} {$round <= 4} {incr round} {
    set swaps_before [llength $swapped]
    set paths [data_drivers [find_timing_paths -path_delay max -slack_max $swap_margin(ECO_SETUP_MARGIN) -group_path_count 1000 -endpoint_path_count 1]]
    foreach setup_path $paths {
      lassign $setup_path endpoint drivers
      set endpoint [get_pins $endpoint]
      foreach driver $drivers {
        if {[get_property $endpoint slack_max] >= $swap_margin(ECO_SETUP_MARGIN)} break
        set pin [get_pins $driver]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set faster [variant $inst 1]
        if {$faster eq ""} continue
        set slack [get_property $endpoint slack_max]
        set hold [get_property $pin slack_min]
        set before [$inst getMaster]
        $inst swapMaster $faster
        if {[get_property $endpoint slack_max] <= $slack || [get_property $pin slack_min] < min($hold, $swap_margin(ECO_HOLD_MARGIN))} {
          $inst swapMaster $before
          continue
        }
        lappend swapped [$inst getName]
      }
    }
    puts "swap: setup pass $pass, round $round, [llength $paths] paths under the margin, [expr {[llength $swapped] - $swaps_before}] swaps"
    if {[llength $swapped] == $swaps_before} break
  }
  return $swapped
}
set setup_swaps [setup_swaps 1]

# Capture clocks of the endpoints that still fail setup. A buffer on the
# endpoint's clock path whose output has a single load, such as a delay chain
# at a clock gate, takes the next slower variant, which delays the clock of
# everything below it and moves no wire. A swap stays where the endpoint
# gains, the worst setup slack and the total negative slack of the design do
# not fall, and the worst hold slack stays above the margin, or where it was
# below, no lower. Setup is judged with the scan enable held low, as in the
# functional mode, because this session leaves it free and then times the
# scan paths at the functional clock (-547.4 ps on top-21); hold is judged
# with it free, so that the shift paths into a delayed register count.
# Top-21 missed setup by 3.6 to 7.9 ps at two gate enables of the resolver,
# whose data paths were SLVT throughout, and at two fill inputs, each
# captured behind such a chain.
proc clock_chain {endpoint} {
  set inst [[sta::sta_to_db_pin $endpoint] getInst]
  set chain {}
  for {set step 0} {$step < 40} {incr step} {
    set clock_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} { set clock_net [$iterm getNet] }
    }
    if {$clock_net eq ""} break
    set driver ""
    set loads 0
    foreach iterm [$clock_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || [llength [$clock_net getBTerms]]} break
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] && $loads == 1} { lappend chain $driver }
    if {![string match BUF* $master] && ![string match ICG* $master]} break
    set inst $driver
  }
  return $chain
}
set clock_swaps {}
set scan_enable [get_ports scan_en]
for {set round 1} {$round <= 3} {incr round} {
  set swaps_before [llength $clock_swaps]
  set_case_analysis 0 $scan_enable
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    if {![[$path_end pin] is_top_level_port]} { lappend failing [get_full_name [$path_end pin]] }
  }
  unset_case_analysis $scan_enable
  set hold [worst_slack -min]

  # Each change of the case analysis times the whole top again (about half a
  # minute), so setup is read with it set throughout and it is lifted only
  # for the hold reading of a trial
  set_case_analysis 0 $scan_enable
  foreach name $failing {
    set endpoint [get_pins $name]
    set chain [clock_chain $endpoint]
    puts "swap: clock round $round, $name, single-load clock buffers [lmap inst $chain { $inst getName }]"
    foreach inst $chain {
      while {[set slower [variant $inst -1]] ne ""} {
        set slack [get_property $endpoint slack_max]
        if {$slack >= 0} break
        set worst [worst_slack -max]
        set total [total_negative_slack -max]
        set before [$inst getMaster]
        $inst swapMaster $slower
        set trial [format "%s to %s: endpoint %.2f to %.2f ps, worst setup %.2f to %.2f, total %.2f to %.2f" \
          [$inst getName] [$slower getName] $slack [get_property $endpoint slack_max] $worst [worst_slack -max] $total [total_negative_slack -max]]
        set kept [expr {[get_property $endpoint slack_max] > $slack && [worst_slack -max] >= $worst && [total_negative_slack -max] >= $total}]
        unset_case_analysis $scan_enable
        set new_hold [worst_slack -min]
        set_case_analysis 0 $scan_enable
        append trial [format ", worst hold %.2f to %.2f" $hold $new_hold]
        if {!$kept || $new_hold < min($hold, $swap_margin(ECO_HOLD_MARGIN))} {
          $inst swapMaster $before
          puts "swap: clock trial refused, $trial"
          break
        }
        puts "swap: clock trial kept, $trial"
        set hold $new_hold
        lappend clock_swaps [$inst getName]
      }
    }
  }
  unset_case_analysis $scan_enable
  if {[llength $clock_swaps] == $swaps_before} break
}
puts "swap: [llength $clock_swaps] swaps to a slower clock buffer on the clock paths of endpoints under 0 ps"

# The port budgets count from the register nearest the mean clock latency,
# which the clock swaps move, so the constraints are read again and the
# setup swaps run once more. Read again after top-22's clock swaps, they took
# fill_data[110] from over +12 ps in this stage's reading to -4.0 ps, near
# sign-off's -5.4 ps, which reads each corner alone.
if {[llength $clock_swaps]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set setup_swaps [concat $setup_swaps [setup_swaps 2]]
}

# Outputs against a reference level (SWAP_PORT_REFERENCE, a table of
# flow/port_arrivals.tcl), for a level whose parent is kept: the parent takes
# every output as the reference's views give it. An output that arrives later
# at SS than in the reference gets faster cells on its latest path while that
# lowers its latest arrival and its earliest arrival at FF stays above a
# floor, or where it was below, no lower. The floor is the reference's
# earliest arrival, less the parent's hold slack at that output beyond the
# hold margin where SWAP_PORT_CONTEXT gives that slack (flow/port_context.tcl).
# An output whose earliest arrival lies below the floor gets slower cells on
# its earliest path in the same way. The late change's first full route with
# kept clock wires left 257 of 357 slice outputs later than slice-23's, up to
# 36.3 ps, and the kept top then missed setup by 0.2 ps at
# u_slice3/res_done[5], 3.6 ps later than before; without the parent's slack,
# the floor stopped every swap on that output.
set port_swaps {}
if {[info exists ::env(SWAP_PORT_REFERENCE)] && $::env(SWAP_PORT_REFERENCE) ne ""} {
  source [file join [file dirname [info script]] port_timing.tcl]
  proc read_table {file columns} {
    set table [open $file]
    set rows {}
    foreach line [split [read $table] "\n"] {
      if {$line eq ""} continue
      if {[llength $line] != $columns} { error "unread line in $file: $line" }
      lappend rows $line
    }
    close $table
    return $rows
  }
  set references [read_table $::env(SWAP_PORT_REFERENCE) 3]
  set rooms [dict create]
  if {[info exists ::env(SWAP_PORT_CONTEXT)] && $::env(SWAP_PORT_CONTEXT) ne ""} {
    foreach row [read_table $::env(SWAP_PORT_CONTEXT) 2] { dict set rooms {*}$row }
  }
  set later 0
  set earlier 0
  set floors [dict create]
  foreach reference $references {
    lassign $reference name reference_latest reference_earliest
    if {$reference_latest eq "-"} continue
    set port [get_ports $name]
    if {$port eq ""} { error "the reference's output $name is not a port here" }
    set room [expr {[dict exists $rooms $name] ? max(0.0, [dict get $rooms $name] - $swap_margin(ECO_HOLD_MARGIN)) : 0.0}]
    set floor [expr {$reference_earliest - $room}]
    dict set floors $name $floor
    foreach {side step} {max 1 min -1} {
      set latest [port_arrival $port max SS]
      set earliest [port_arrival $port min FF]
      if {$latest eq "" || $earliest eq ""} { error "output $name has no arrival here" }
      if {$side eq "max" ? $latest <= $reference_latest : $earliest >= $floor} continue
      incr [expr {$side eq "max" ? "later" : "earlier"}]
      set path_ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      foreach driver [lindex [data_drivers $path_ends] 0 1] {
        set inst [[sta::sta_to_db_pin [get_pins $driver]] getInst]
        while {[set other [variant $inst $step]] ne ""} {
          set latest [port_arrival $port max SS]
          set earliest [port_arrival $port min FF]
          if {$side eq "max" ? $latest <= $reference_latest : $earliest >= $floor} break
          set before [$inst getMaster]
          $inst swapMaster $other
          set new_latest [port_arrival $port max SS]
          set new_earliest [port_arrival $port min FF]
          if {$side eq "max"} {
            set kept [expr {$new_latest < $latest && $new_earliest >= min($earliest, $floor)}]
          } else {
            set kept [expr {$new_earliest > $earliest && $new_latest <= max($latest, $reference_latest)}]
          }
          if {!$kept} {
            $inst swapMaster $before
            break
          }
          lappend port_swaps [$inst getName]
        }
      }
    }
  }
  set still_later 0
  set still_earlier 0
  set report [open $reports/ports.txt w]
  puts $report "output latest reference_latest earliest floor (ps)"
  foreach reference $references {
    lassign $reference name reference_latest reference_earliest
    if {$reference_latest eq "-"} continue
    set latest [port_arrival [get_ports $name] max SS]
    set earliest [port_arrival [get_ports $name] min FF]
    if {$latest > $reference_latest} { incr still_later }
    if {$earliest < [dict get $floors $name]} { incr still_earlier }
    puts $report [format "%s %.2f %.2f %.2f %.2f" $name $latest $reference_latest $earliest [dict get $floors $name]]
  }
  close $report
  puts "swap: outputs later than the reference $later, under their floor $earlier; [llength $port_swaps] swaps; still later $still_later, still under $still_earlier"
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
  while {[set faster [variant $inst 1]] ne ""} {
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
# variant where that raises the endpoint's hold slack and the slack of every
# setup path through the cell stays above the margin
set hold_swaps {}
set paths [data_drivers [find_timing_paths -path_delay min -slack_max $swap_margin(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1]]
foreach hold_path $paths {
  lassign $hold_path endpoint drivers
  set endpoint [get_pins $endpoint]
  foreach driver $drivers {
    if {[get_property $endpoint slack_min] >= $swap_margin(ECO_HOLD_MARGIN)} break
    set pin [get_pins $driver]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set slower [variant $inst -1]
    if {$slower eq ""} continue
    set slack [get_property $endpoint slack_min]
    set before [$inst getMaster]
    $inst swapMaster $slower
    if {[get_property $pin slack_max] < $swap_margin(ECO_SETUP_MARGIN) || [get_property $endpoint slack_min] <= $slack} {
      $inst swapMaster $before
      continue
    }
    lappend hold_swaps [$inst getName]
  }
}
puts "swap: [llength $paths] hold paths under the margin, [llength $hold_swaps] swaps to a slower cell on them"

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

# Every net keeps its wire
dict for {name copy} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "$name lost its wire" }
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}

write_db $out/swap.odb
