# Flat timing of l1i_top with every slice instance, one mode and one corner (sta)

set root [file normalize [file join [file dirname [info script]] .. ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_views $::env(FLAT_TOP)
set slice_views $::env(FLAT_SLICE)
set out $::env(FLAT_OUT)
set prefix ${mode}_${corner}
file mkdir $out

# Clock limits (ps), design plan, section Clocking
set insertion_limit 595.0
set skew_limit 100.0

source [file join [file dirname [info script]] report.tcl]

set started [clock seconds]
proc step {label} {
  global started
  puts [format "%4d s  %s" [expr {[clock seconds] - $started}] $label]
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# Inputs
set sdc $root/constraints/l1i_top.$mode.sdc
set top_netlist $top_views/layout/final.v
set slice_netlist $slice_views/layout/final.v
set top_spef $top_views/parasitics/$corner.spef
set slice_spef $slice_views/parasitics/$corner.spef
foreach file [list $sdc $top_netlist $slice_netlist $top_spef $slice_spef] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {[llength $failures]} {
  close $figures
  exit 1
}

sta::set_thread_count 1
suppress_msg 1212

# Libraries of the corner
step "libraries"
set ::env(CORNER) $corner
source $root/flow/settings.tcl

# The ICG cells give their falling CLK to GCLK arc the condition ENA + !ENA*SE.
# With SE tied high in shift, OpenSTA takes that arc as the one that applies and
# disables the unconditional one, so no rising edge would pass a clock gate. We
# drop the condition in a copy of each SEQ library in the output folder.
foreach lib [concat $cell_libs $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    if {[catch {condition_free_copy $lib $out/liberty} copy]} {
      fail $copy
    } else {
      set lib $copy
    }
  }
  read_liberty $lib
}

# Both levels, linked flat
read_verilog $slice_netlist
read_verilog $top_netlist
link_design l1i_top

set slices [lsort -dictionary [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne "l1i_slice"} continue
  name $cell
}]]
figure slice_instances [llength $slices]
if {![llength $slices]} {
  fail "no l1i_slice instance in $top_netlist"
}
foreach slice $slices {
  if {![llength [get_cells -quiet $slice/*]]} { fail "$slice has no cells from $slice_netlist" }
}

# Parasitics, the slice's once per instance. Message 1652 (a SPEF node not
# found) would print once per node, so it is counted through the annotation
# report below instead.
step "parasitics"
suppress_msg 1652
proc read_parasitics {} {
  global top_spef slice_spef slices
  foreach {file path} [concat [list $top_spef {}] [concat {*}[lmap slice $slices { list $slice_spef $slice }]]] {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    sta::set_path_divider /
  }
}
read_parasitics

# Constraints of the mode. clock_tree_built makes at_mean_arrival count port
# budgets from the propagated tree. OpenSTA times the SDC's set_load wrongly
# until the SPEF is read again, so the parasitics are read a second time.
step "constraints"
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics
set_propagated_clock [all_clocks]

# The top's SDC sees the slice as a block, so the SRAM derate of the slice SDC
# is repeated for the SRAMs inside the slices.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# Annotation. Drivers held constant by case analysis carry no timing and are
# left out, because the scan enable trees of both levels have nets named like
# their buffers, and OpenSTA reads those SPEF nodes as buffer pins.
step "annotation"
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set stream [open $out/annotation.txt]
# A driver without loads (the tree's dummy loads, unread ports) has no wire to
# annotate
proc driver_loads {pin} {
  if {[get_property $pin is_port]} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} { return 0 }
  set loads 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] { incr loads }
  return $loads
}
set unannotated 0
set partial 0
set unloaded 0
set seen_sections 0
set section ""
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    incr seen_sections
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    incr seen_sections
  } elseif {[regexp {^ (\S.*)$} $line -> driver] && $section ne ""} {
    set pin [get_pins -quiet $driver]
    if {$pin eq "" && [get_ports -quiet $driver] ne ""} {
      set pin [sta::get_port_pin_error port [get_ports $driver]]
    }
    if {$pin eq ""} {
      fail "annotation report names $driver, which is not in the design"
    } elseif {[driver_loads $pin] == 0} {
      incr unloaded
    } elseif {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      incr $section
    }
  } elseif {[regexp {^  \S} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "annotation report line not understood: $line"
  }
}
close $stream
if {$seen_sections != 2} {
  fail "annotation report has $seen_sections of its two sections"
}
figure unannotated_drivers $unannotated
figure unloaded_drivers $unloaded
figure partially_annotated_drivers $partial
if {$unannotated + $partial} {
  fail "$unannotated unannotated and $partial partially annotated drivers that switch in $mode"
}

# Whole design
step "worst paths"
set setup_wns [ps [sta::worst_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
figure setup_wns_ps $setup_wns
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure hold_wns_ps $hold_wns
figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
foreach {side slack} [list setup $setup_wns hold $hold_wns] {
  if {![finite $slack]} {
    fail "no constrained $side path ($slack)"
  } elseif {$slack < 0} {
    fail "$side WNS $slack ps"
  }
}

foreach {side delay} {setup max hold min} {
  set report $out/paths_$side.txt
  report_checks -path_delay $delay -group_path_count 50 -format end -digits 1 > $report
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap input_pins} -digits 1 >> $report
  if {[file size $report] == 0} {
    fail "no $side path in $report"
  }
}

# Leaf pins and top-level port pins of a net, across the slice boundaries
proc flat_pins {net} {
  set todo [list $net]
  set seen [dict create [name $net] 1]
  set found {}
  for {set at 0} {$at < [llength $todo]} {incr at} {
    set net [lindex $todo $at]
    foreach pin [get_pins -of_objects $net] {
      if {![get_property $pin is_hierarchical]} {
        lappend found $pin
        continue
      }
      foreach other [list [get_nets -of_objects $pin] [get_nets -quiet [name $pin]]] {
        if {$other ne "" && ![dict exists $seen [name $other]]} {
          dict set seen [name $other] 1
          lappend todo $other
        }
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend found [sta::get_port_pin_error port $port]
    }
  }
  return $found
}

# Boundary paths. A hierarchical pin has no timing node, so the slack through a
# slice pin is the worst slack at the loads that the crossing net reaches on
# the far side: inside the slice for an input, outside it for an output.
proc far_loads {pin} {
  set loads {}
  if {[get_property $pin direction] eq "input"} {
    foreach other [get_pins -of_objects [get_nets [name $pin]]] {
      if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
        lappend loads $other
      }
    }
    return $loads
  }
  set instance [name [get_cells -of_objects $pin]]
  foreach other [flat_pins [get_nets -of_objects $pin]] {
    if {[string match $instance/* [name $other]]} continue
    set port [expr {[get_property $other is_port] ? 1 : 0}]
    set output [expr {[get_property $other direction] eq "output"}]
    if {$port == $output} { lappend loads $other }
  }
  return $loads
}


step "boundary paths"
set stream [open $out/boundary.txt w]
puts $stream [format "%-40s %-6s %10s %10s" pin dir setup_ps hold_ps]
set boundary_setup {}
set boundary_hold {}
set unconstrained 0
set unloaded 0
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin name] eq "clk"} continue
    set loads [far_loads $pin]
    if {![llength $loads]} {
      puts $stream [format "%-40s %-6s %10s %10s" [name $pin] [get_property $pin direction] - -]
      incr unloaded
      continue
    }
    set setup [worst [lmap load $loads { get_property $load slack_max }]]
    set hold [worst [lmap load $loads { get_property $load slack_min }]]
    puts $stream [format "%-40s %-6s %10s %10s" [name $pin] [get_property $pin direction] $setup $hold]
    if {$setup eq "INF" && $hold eq "INF"} {
      incr unconstrained
      continue
    }
    if {$setup ne "INF"} { lappend boundary_setup [list $setup [name $pin]] }
    if {$hold ne "INF"} { lappend boundary_hold [list $hold [name $pin]] }
  }
}
close $stream
figure boundary_unloaded_pins $unloaded
figure boundary_unconstrained_pins $unconstrained
foreach side {setup hold} {
  set list [set boundary_$side]
  figure boundary_${side}_pins [llength $list]
  if {![llength $list]} {
    fail "no timed boundary pin for $side"
    continue
  }
  lassign [lindex [lsort -real -index 0 $list] 0] slack pin
  figure boundary_${side}_wns_ps [format %.1f $slack]
  puts "worst boundary $side: $pin $slack ps"
  if {$slack < 0} {
    fail "boundary $side slack $slack ps through $pin"
  }
  set delay [dict get {setup max hold min} $side]
  report_checks -path_delay $delay -through [get_pins $pin] -fields {slew cap input_pins} -digits 1 > $out/boundary_worst_$side.txt
}

# Fetch read command (request register to the SRAM pins) and gather (slice
# read register to the merge registers in u_fetch), each slice on its own
step "fetch paths"
set merge [get_cells {u_fetch.gather_data* u_fetch.gather_marks*}]
set stream [open $out/fetch.txt w]
if {$mode ne "func"} {
  puts $stream "The read command and gather paths are functional, so they are timed in func only."
  set stages {}
} else {
  figure merge_registers [llength $merge]
  puts $stream [format "%-8s %-10s %-6s %10s  %s" stage slice side slack_ps "startpoint -> endpoint"]
  set stages {address gather}
}
foreach stage $stages {
  set worst_slack(setup) INF
  set worst_slack(hold) INF
  foreach slice $slices {
    if {$stage eq "address"} {
      set through [get_pins [list $slice/rd_row* $slice/rd_bank $slice/rd_valid]]
      set to [get_cells $slice/*u_ram]
    } else {
      set through [get_pins [list $slice/rd_data* $slice/rd_marks*]]
      set to $merge
    }
    foreach {side delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -through $through -to $to -group_path_count 1]
      if {![llength $ends]} {
        fail "no fetch $stage $side path through $slice"
        continue
      }
      set end [lindex $ends 0]
      set slack [format %.1f [get_property $end slack]]
      set from [name [get_property $end startpoint]]
      set ending [name [get_property $end endpoint]]
      puts $stream [format "%-8s %-10s %-6s %10s  %s -> %s" $stage $slice $side $slack $from $ending]
      if {$worst_slack($side) eq "INF" || $slack < $worst_slack($side)} { set worst_slack($side) $slack }
    }
  }
  foreach side {setup hold} {
    figure fetch_${stage}_${side}_wns_ps $worst_slack($side)
    if {$worst_slack($side) ne "INF" && $worst_slack($side) < 0} {
      fail "fetch $stage $side slack $worst_slack($side) ps"
    }
  }
}
close $stream

# Clock insertion and skew over every register and SRAM clock pin, at the edge
# each sink is clocked on, on late arrivals
step "clock insertion"
proc active_edge {pin} {
  foreach edge [get_timing_edges -from $pin] {
    foreach arc [$edge timing_arcs] {
      if {[$arc role] in {setup hold "Reg Clk to Q"}} { return [$arc from_edge_name] }
    }
  }
  return ""
}

set edge_of {}
set arrivals {}
set unreached {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $edge_of $cell]} {
    dict set edge_of $cell [active_edge $pin]
  }
  set edge [dict get $edge_of $cell]
  if {$edge eq ""} {
    fail "no clocked arc at [name $pin]"
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    if {[llength $clocks]} { fail "[name $pin] is reached by [llength $clocks] clocks" }
    continue
  }
  set clock [get_property [lindex $clocks 0] full_name]
  set arrival [get_property $pin arrival_max_$edge]
  if {![finite $arrival]} {
    dict incr unreached $clock
    continue
  }
  set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
  dict lappend arrivals $clock [list [expr {$arrival - $edge_time}] [name $pin]]
}

set stream [open $out/clock.txt w]
dict for {clock count} $unreached {
  fail "$count clock pins get no $clock edge"
}
foreach clock {core_clk fabric_clk} {
  if {![dict exists $arrivals $clock]} {
    fail "no clock pin reached by $clock"
    continue
  }
  set sinks [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sinks 0] early early_pin
  lassign [lindex $sinks end] late late_pin
  set skew [expr {$late - $early}]
  figure ${clock}_sinks [llength $sinks]
  figure ${clock}_insertion_ps [format %.1f $late]
  figure ${clock}_skew_ps [format %.1f $skew]
  puts $stream "$clock: [llength $sinks] sinks"
  puts $stream [format "  latest   %8.1f ps  %s" $late $late_pin]
  puts $stream [format "  earliest %8.1f ps  %s" $early $early_pin]
  puts $stream [format "  skew     %8.1f ps" $skew]
  if {$late > $insertion_limit} {
    fail [format "%s insertion %.1f ps over %.0f ps at %s" $clock $late $insertion_limit $late_pin]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
  }
}

# Share of the top, from the corner pin to the first cells inside each slice
set slice_pins {}
foreach slice $slices {
  set times {}
  foreach load [far_loads [get_pins $slice/clk]] {
    set time [get_property $load arrival_max_rise]
    if {[finite $time]} { lappend times $time }
  }
  if {![llength $times]} {
    fail "$slice/clk reaches no cell"
    continue
  }
  set arrival [tcl::mathfunc::max {*}$times]
  puts $stream [format "%s/clk %8.1f ps" $slice $arrival]
  lappend slice_pins $arrival
}
close $stream
if {[llength $slice_pins]} {
  figure core_clk_slice_pin_ps [format %.1f [tcl::mathfunc::max {*}$slice_pins]]
}

# Clock-path slew at every pin of both trees, from the clock ports through
# buffers and gates to the register and SRAM clock pins
step "clock-path slew"
set todo {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend todo $source }
}
set tree [dict create]
for {set at 0} {$at < [llength $todo]} {incr at} {
  set driver [lindex $todo $at]
  dict set tree [name $driver] $driver
  if {[get_property $driver is_port]} {
    set net [get_nets -quiet [name $driver]]
  } else {
    set net [get_nets -of_objects $driver]
  }
  # The tree builder's dummy loads drive nothing
  if {$net in {"" NULL}} {
    if {[string match "*clkload*" [name $driver]]} { continue }
    fail "clock tree driver [name $driver] drives no net"
    continue
  }
  foreach load [flat_pins $net] {
    if {[get_property $load direction] ne "input" || [dict exists $tree [name $load]]} continue
    dict set tree [name $load] $load
    if {[get_property $load is_register_clock]} continue
    foreach edge [get_timing_edges -from $load] {
      set next [get_property $edge to_pin]
      if {[get_property $next direction] eq "output" && [sta::is_clock $next] && ![dict exists $tree [name $next]]} {
        lappend todo $next
      }
    }
  }
}
set slews {}
dict for {label pin} $tree {
  set slew [get_property $pin slew_max]
  if {[finite $slew]} { lappend slews [list $slew $label] }
}
set stream [open $out/clock_slew.txt w]
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 49] {
  puts $stream [format "%8.1f ps  %s" {*}$entry]
}
close $stream
figure clock_tree_pins [dict size $tree]
if {![llength $slews]} {
  fail "no slew on the clock trees"
} else {
  figure clock_path_slew_ps [format %.1f [lindex [lsort -real -decreasing -index 0 $slews] 0 0]]
}

figure failures [llength $failures]
close $figures
puts "flat $mode $corner: [llength $failures] failures"
exit [expr {[llength $failures] ? 1 : 0}]
