# Placement, electrical repair and timing at the slow corner

set input_db $::env(OUT)/scan.odb
source [file join [file dirname [info script]] open.tcl]

set top_layer [dict get $top_routing_layer $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Every port drives or is driven by a buffer of its own, placed at the pin
buffer_ports

# A trial of a level far over its planned size can leave out timing-driven
# placement and timing repair, which take hours there
set timing_driven $::env(TIMING_DRIVEN)
if {$timing_driven} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}

# Port buffers back at their pins. Global placement pulls an output's buffer
# toward its driver, and slice-22's scan_out[1] carried 21.8 fF of slice wire
# behind its buffer, which breaks the view's 100 ps limit at the pin before any
# top load. The detailed placement below legalizes them where they stand.
if {$design eq "l1i_slice"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set moved 0
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]]} { lappend buffers [$iterm getInst] }
    }
    # buffer_ports passes over unread inputs
    if {![llength $buffers]} {
      lappend unbuffered [$bterm getName]
      continue
    }
    if {[llength $buffers] > 1} { error "port [$bterm getName] has [llength $buffers] buffers" }
    set buffer [lindex $buffers 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set master [$buffer getMaster]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    incr moved
  }
  puts "place: $moved port buffers moved to their pins, none on [llength $unbuffered] ports: $unbuffered"
}

# A tie cell beside every constant input. Synthesis leaves one cell of each
# kind, and repair_design passes over its net: at the top the tie-low net
# crossed the die, with 5.4 ns of slew at sign-off (top-12).
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Fanout limit for repair
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_electrical
if {$timing_driven} {
  repair_timing -setup -repair_tns 100
}

# Repair buffers on the top's north and south port nets land over the slices,
# up to 70 um (260 rows) from the spine, beyond the legalizer's default reach
# of 100 rows. The reach is given in um: 500 across, 300 up and down.
detailed_placement -max_displacement {500 300}
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets like every other cell
global_connect

write_db $out/place.odb

# Reports
estimate_parasitics -placement
set reports $out/place
file mkdir $reports
report_design_area > $reports/area.txt
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Cells, area, utilization and Vt shares
set cells 0
set taps 0
set cell_area 0
set macro_area 0
set by_vt [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr by_vt $vt }
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set figures [open $reports/figures.txt w]
puts $figures [format "cells %d (and %d taps)" $cells $taps]
puts $figures [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
puts $figures [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $by_vt { puts $figures [format "%sVT %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]] }
puts $figures [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $figures
