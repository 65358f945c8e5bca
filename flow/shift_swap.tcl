# Threshold swaps for scan shift hold on the routed database of the swap stage
#
# The shift stage repairs hold in scan shift mode on the global route. The
# stages after it time the functional mode, where the reset ports' removal is
# not checked, so their repairs, routes and swaps can move shift hold and
# removal paths unseen. This stage times scan shift from its own extraction,
# at SS and FF, and gives each cell on the data part of a shift hold or
# removal path under the hold margin the next slower threshold variant, as
# the swap stage does in the functional mode. A swap changes no pin and no
# wire.
#
# OpenSTA keeps the exceptions of one constraint file when it reads another,
# and the functional constraints make the reset ports' hold false, so each
# mode is timed in a session of its own (SHIFT_SWAP_STEP):
#   trial  shift mode, on swap.odb: a swap stays where the endpoint's shift
#          slack rises and the cell's shift setup slack keeps the setup
#          margin (shift_swap_trial.odb, shift_swap/trial.txt)
#   guard  functional mode with the scan enable held low: a swapped cell whose
#          setup slack is under the setup margin and lower than with its old
#          variant takes the old variant back, and the stage stops if the
#          worst setup slack falls under the margin (shift_swap_guard.odb,
#          shift_swap/changes.txt)
#   check  shift mode again: the stage stops if a shift hold or removal path
#          misses (shift_swap.odb, shift_swap/slack_after.txt)

set step $::env(SHIFT_SWAP_STEP)
set inputs [dict create trial swap guard shift_swap_trial check shift_swap_guard]
set outputs [dict create trial shift_swap_trial guard shift_swap_guard check shift_swap]
if {![dict exists $inputs $step]} { error "SHIFT_SWAP_STEP is not trial, guard or check: $step" }
set input_db $::env(OUT)/[dict get $inputs $step].odb
set shift_timing 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
source [file join [file dirname [info script]] swap_cells.tcl]
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $out/shift_swap
file mkdir $reports

foreach {name flow_value} [list ECO_SETUP_MARGIN $setup_margin ECO_HOLD_MARGIN $hold_margin] {
  set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $flow_value}]
  if {![string is double -strict $value]} { error "$name is not a number: $value" }
  set swap_margin($name) $value
}

proc write_shift_report {file} {
  report_worst_slack -min > $file
  report_worst_slack -max >> $file
  report_checks -path_delay min -group_path_count 10 -format end >> $file
}

# A master swap calls the global router's callbacks, which need its grid; the
# route itself is not used. Extraction orders every wire again, so the routed
# wires go back before the database is written (flow/pin_contacts.tcl).
if {$step ne "check"} {
  set_routing_layers {*}[dict get $clock_routing_layers $design]
  global_route -congestion_iterations 30 -allow_congestion
}
source [file join [file dirname [info script]] pin_contacts.tcl]
set wires [wire_copies $block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$step.spef
read_spef $reports/$step.spef

# The port budgets count from the mean clock arrival when the constraints are
# read, so they are read again with the parasitics (SDC names the mode's file)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc inst_of {pin_name} {
  return [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
}

if {$step eq "trial"} {
  write_shift_report $reports/slack_before.txt
  set paths [data_drivers [find_timing_paths -path_delay min -slack_max $swap_margin(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1]]
  set candidates [lsort -unique [concat {*}[lmap path $paths { lindex $path 1 }]]]
  puts "shift swap: [llength $paths] shift hold paths under the margin, [llength $candidates] cells on their data part"
  set originals [dict create]
  set count 0
  foreach hold_path $paths {
    lassign $hold_path endpoint drivers
    set endpoint [get_pins $endpoint]
    foreach driver $drivers {
      set pin [get_pins $driver]
      set inst [inst_of $driver]
      while {[get_property $endpoint slack_min] < $swap_margin(ECO_HOLD_MARGIN) && [set slower [variant $inst -1]] ne ""} {
        set slack [get_property $endpoint slack_min]
        set before [$inst getMaster]
        $inst swapMaster $slower
        if {[get_property $endpoint slack_min] <= $slack || [get_property $pin slack_max] < $swap_margin(ECO_SETUP_MARGIN)} {
          $inst swapMaster $before
          break
        }
        if {![dict exists $originals $driver]} { dict set originals $driver [$before getName] }
        incr count
      }
    }
  }
  puts "shift swap: $count swaps to a slower cell on [dict size $originals] cells"
  write_shift_report $reports/slack_trial.txt
  set list [open $reports/trial.txt w]
  dict for {driver master} $originals { puts $list [list $driver $master [[[inst_of $driver] getMaster] getName]] }
  close $list
}

if {$step eq "guard"} {
  set trial {}
  set list [open $reports/trial.txt]
  foreach line [split [read $list] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 3} { error "unread line in $reports/trial.txt: $line" }
    lassign $line driver old new
    if {[[[inst_of $driver] getMaster] getName] ne $new} { error "$driver is not $new in the trial's database" }
    lappend trial $line
  }
  close $list
  set_case_analysis 0 [get_ports scan_en]
  proc set_masters {lines column} {
    foreach line $lines {
      [inst_of [lindex $line 0]] swapMaster [[ord::get_db] findMaster [lindex $line $column]]
    }
  }
  set worst_swapped [worst_slack -max]
  set after [dict create]
  foreach line $trial { dict set after [lindex $line 0] [get_property [get_pins [lindex $line 0]] slack_max] }
  set_masters $trial 1
  set worst_old [worst_slack -max]
  set before [dict create]
  foreach line $trial { dict set before [lindex $line 0] [get_property [get_pins [lindex $line 0]] slack_max] }
  set kept {}
  set summary [open $reports/changes.txt w]
  foreach line $trial {
    lassign $line driver old new
    set text [format "%s %s %s, functional setup %.2f to %.2f ps" [[inst_of $driver] getName] $old $new [dict get $before $driver] [dict get $after $driver]]
    if {[dict get $after $driver] < $swap_margin(ECO_SETUP_MARGIN) && [dict get $after $driver] < [dict get $before $driver]} {
      puts $summary "refused $text"
    } else {
      puts $summary "swapped $text"
      lappend kept $line
    }
    puts "shift swap: $text"
  }
  close $summary
  set_masters $kept 2
  set worst_kept [worst_slack -max]
  puts [format "shift swap: %d of %d swaps kept; functional worst setup %.2f ps with the old variants, %.2f ps with every swap, %.2f ps with those kept" \
    [llength $kept] [llength $trial] $worst_old $worst_swapped $worst_kept]
  if {$worst_kept < min($worst_old, $swap_margin(ECO_SETUP_MARGIN))} {
    error "the shift swaps lower the functional worst setup slack from $worst_old to $worst_kept ps"
  }
}

if {$step eq "check"} {
  write_shift_report $reports/slack_after.txt
  set worst [worst_slack -min]
  puts [format "shift swap: worst shift hold or removal slack %.2f ps" $worst]
  if {$worst < 0} { error [format "scan shift hold or removal misses by %.2f ps, see %s" $worst $reports/slack_after.txt] }
}

# Every net keeps its wire
dict for {name copy} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "$name lost its wire" }
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}

write_db $out/[dict get $outputs $step].odb
