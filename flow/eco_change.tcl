# Late functional change on the routed database of ECO_START: the logic of the
# patched netlist that the database lacks goes in beside its connections, the
# cells that only the old cones used leave, and every other cell keeps its place.
# The nets whose pins changed lose their wires.

set input_db $::env(ECO_START)/route.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] tree_settings.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $out/change
file mkdir $reports

proc plain {name} { string map {\\ ""} $name }
proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc register {name} { regsub {\$_.*$} $name {} }

source [file join [file dirname [info script]] net_pins.tcl]

# Loads of a net, clock pins and output ports among them
proc loads {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

# Cells that hold state or stand in the rows for the grid
proc fixed_kind {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILLER)} [$master getName]]}]
}

# Combinational cells that drive nothing
proc unused {inst} {
  if {[fixed_kind $inst]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [loads $net]} { return 0 }
  }
  return 1
}

# Changed logic, as found by eco_cones.py on the database's own netlist
# The comparison takes a quarter of an hour, and runs again only when either
# netlist or the comparison itself changed
write_verilog $reports/database.v
set cones [file join [file dirname [info script]] eco_cones.py]
set key [exec cat $reports/database.v $out/synth.v $cones | sha256sum]
set key_file $reports/cones.key
if {![file exists $key_file] || ![file exists $reports/change.txt] || [exec cat $key_file] ne $key} {
  file delete $key_file
  exec python3 $cones $reports/database.v $out/synth.v $reports --inserted {scan_out*} >@ stdout 2>@ stderr
  set sink [open $key_file w]
  puts -nonewline $sink $key
  close $sink
} else {
  puts "change: netlists unchanged, comparison of [clock format [file mtime $reports/change.txt]] kept"
}

set flop_lines {}
set cell_lines {}
set endpoint_lines {}
set source [open $reports/change.txt]
foreach line [split [read $source] "\n"] {
  if {$line eq ""} continue
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    flop { lappend flop_lines $fields }
    cell { lappend cell_lines $fields }
    endpoint { lappend endpoint_lines $fields }
    default { error "unread line in $reports/change.txt: $line" }
  }
}
close $source

# The database before the change
set cells_before [dict create]
set unused_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[unused $inst]} { lappend unused_before [$inst getName] }
}
set pins_before [net_pins]
if {[llength $unused_before]} {
  set masters {}
  foreach name $unused_before { dict incr masters [lindex [dict get $cells_before $name] 0] }
  puts "change: [llength $unused_before] cells drove nothing before the change and stay: $masters"
}

set nets_by_name [dict create]
foreach net [$block getNets] { dict set nets_by_name [plain [$net getName]] $net }
set flops [dict create]
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set insts_by_name $name $inst
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { dict set flops [register $name] $inst }
}

# Nets of the change: a net of its own for each patched net, a database net
# where one computes the same, with an inverter of its own where it computes
# the complement, and a tie cell for each constant input
set new_nets [dict create]
set inverters [dict create]
set ties 0
proc net_of {token} {
  global block db new_nets inverters nets_by_name ties primary
  set colon [string first : $token]
  set kind [string range $token 0 [expr {$colon - 1}]]
  set name [string range $token [expr {$colon + 1}] end]
  switch $kind {
    net {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block late_[escaped [string trimleft $name _]]]
      }
      return [dict get $new_nets $name]
    }
    database {
      if {![dict exists $nets_by_name $name]} { error "no net $name in the database" }
      return [dict get $nets_by_name $name]
    }
    inverse {
      if {![dict exists $inverters $name]} {
        set index [dict size $inverters]
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$primary] late_inverter_$index]
        set output [odb::dbNet_create $block late_inverter_${index}_net]
        [$inverter findITerm A] connect [net_of database:$name]
        [$inverter findITerm Y] connect $output
        dict set inverters $name $output
      }
      return [dict get $inverters $name]
    }
    const {
      set cell [expr {$name ? "TIEHIx1_ASAP7_75t_$primary" : "TIELOx1_ASAP7_75t_$primary"}]
      set tie [odb::dbInst_create $block [$db findMaster $cell] late_tie_$ties]
      set output [odb::dbNet_create $block late_tie_${ties}_net]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $output
      incr ties
      return $output
    }
  }
  error "unknown net token $token"
}

# New registers, as the scan flops that the flow puts in place of plain ones
set new_flops {}
foreach fields $flop_lines {
  lassign $fields - name master clock output
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} { error "$name: no scan twin of $master" }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $twin [escaped $name]]
  if {[string match QN=* $output]} { [$inst findITerm QN] connect [net_of [string range $output 3 end]] }
  dict set flops [register $name] $inst
  lappend new_flops [list $inst $clock]
}

# New cells
foreach fields $cell_lines {
  set name [lindex $fields 1]
  set master [$db findMaster [lindex $fields 2]]
  if {$master eq "NULL"} { error "no master [lindex $fields 2]" }
  set inst [odb::dbInst_create $block $master late_[escaped [string trimleft $name _]]]
  foreach pin [lrange $fields 3 end] {
    set equal [string first = $pin]
    set iterm [$inst findITerm [string range $pin 0 [expr {$equal - 1}]]]
    $iterm connect [net_of [string range $pin [expr {$equal + 1}] end]]
  }
}

# Endpoints move to the new logic
foreach fields $endpoint_lines {
  lassign $fields - endpoint token
  if {![regexp {^si:(.*)/([^/]+)$} $endpoint -> key pin]} { error "endpoint $endpoint is not a pin of a register or macro" }
  if {[dict exists $flops $key]} {
    set inst [dict get $flops $key]
  } elseif {[dict exists $insts_by_name $key]} {
    set inst [dict get $insts_by_name $key]
  } else {
    error "no instance $key"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $key" }
  set net [net_of $token]
  $iterm disconnect
  $iterm connect $net
}

# An input port that was read by nothing and now is gets the chain of hold
# cells and buffers that the nearest read bit of its bus has from its pin, or
# the flow's port buffer where no bit has one. With the port buffer alone, the
# new register behind dec_window[107] missed hold by 19.6 ps after repair.
# Each cell of the chain goes where the neighbour's cell lies, shifted by the
# distance between the two pins, so that the port's own buffer is at its pin.
# Placed with the change's other cells instead, the chain of dec_window[107]
# began 27 um from the pin, and the pin took 7.7 fF, which the top's driver
# of that bit met at 138.6 ps of slew (slice-23-late, full route 3).
proc port_chain {net} {
  set cells {}
  while {[llength $cells] < 8} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set cell [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
    lappend cells $cell
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} break
  }
  return $cells
}
proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set port_buffers 0
set chain_places [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![loads $net]} continue
  if {[llength [dict get $pins_before [$net getName]]] > 1} continue
  set chain [list [$db findMaster [lindex $min_buffer 0]]]
  set places {}
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    for {set step 1} {$step < 8} {incr step} {
      set found {}
      foreach other [list [expr {$bit - $step}] [expr {$bit + $step}]] {
        set neighbour [$block findBTerm "$bus\[$other\]"]
        if {$neighbour eq "NULL" || [$neighbour getNet] eq "NULL"} continue
        set found [port_chain [$neighbour getNet]]
        if {[llength $found]} break
      }
      if {[llength $found]} {
        set chain [lmap cell $found { $cell getMaster }]
        set shift [expr {[pin_x $bterm] - [pin_x $neighbour]}]
        set places [lmap cell $found { lassign [$cell getLocation] x y; list [expr {$x + $shift}] $y }]
        break
      }
    }
  }
  set loads_of_port [$net getITerms]
  set driven $net
  foreach master $chain place $places {
    set cell [odb::dbInst_create $block $master late_input_$port_buffers]
    set output [odb::dbNet_create $block late_input_${port_buffers}_net]
    [$cell findITerm A] connect $driven
    [$cell findITerm Y] connect $output
    if {$place ne ""} { dict set chain_places [$cell getName] $place }
    set driven $output
    incr port_buffers
  }
  foreach iterm $loads_of_port {
    $iterm disconnect
    $iterm connect $driven
  }
}

# Cells that only the old cones used leave, and their nets with them
set removed {}
set work [$block getInsts]
while {[llength $work]} {
  set inputs {}
  foreach inst $work {
    if {![dict exists $cells_before [$inst getName]] || [$inst getName] in $unused_before || ![unused $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  # The next round goes in name order. Sorted as handles, the cells went in
  # the order of their addresses, which changes from run to run, and so did
  # the order of the freed ids that the later stages' new cells take.
  set drivers [dict create]
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
  set work [lmap name [lsort [dict keys $drivers]] { dict get $drivers $name }]
}
set nets_removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# Places of the new cells: a global placement of them alone, with every old
# cell locked, and then legalization. Placed at the mean of their connections
# instead, the new cells stood packed beside the decoders and five rounds of
# global routing left 953 overflows there. Each new cell keeps a site free on
# either side: without it they filled the decoder area to 70 to 78% of each
# 10 um square, and the detailed route of slice-23-late held about 90 markers
# of its own there, most on M2 beside the cells' pins.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set timing_cells [dict create]
foreach cell [get_cells -hierarchical *] { dict set timing_cells [get_full_name $cell] $cell }
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { lappend new_cells [dict get $timing_cells [plain [$inst getName]]] }
}
set_placement_padding -instances $new_cells -left 1 -right 1
global_placement -density $place_density -skip_io -pad_left 1 -pad_right 1
dict for {name place} $chain_places {
  [$block findInst $name] setLocation {*}$place
}
detailed_placement -max_displacement {60 30}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Old nets whose wires the new cells now meet lose them too, and are routed
# again with the change: the router keeps the wires of every other net, and
# it had left a short between a new register and such a wire
set_routing_layers {*}[dict get $clock_routing_layers $design]
drt::check_drc -output_file $reports/placed_drc.rpt
set crossed [dict create]
set source [open $reports/placed_drc.rpt]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  set new_object 0
  set others {}
  foreach item [split [string trim $sources] " "] {
    if {$item eq ""} continue
    set name [string range $item [expr {[string first : $item] + 1}] end]
    if {[string match inst:* $item]} {
      if {![dict exists $cells_before $name]} { set new_object 1 }
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" || ![dict exists $pins_before $name]} {
      set new_object 1
    } else {
      lappend others $name
    }
  }
  if {$new_object} {
    foreach name $others { dict set crossed $name 1 }
  }
}
close $source
dict for {name -} $crossed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "change: [dict size $crossed] old nets meet new cells and are routed again"

# Clock and scan of a new register: the clock leaf of the nearest register on
# the same clock, and a place in the chain right before that register, whose
# scan enable it shares
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return pi:[$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return so:[plain [$cell getName]]/[[$driver getMTerm] getName] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set sinks [dict create]
dict for {key inst} $flops {
  if {![dict exists $cells_before [$inst getName]]} continue
  dict lappend sinks [clock_root $inst] $inst
}
set chains [dict create]
set chain_order {}
set source [open $::env(ECO_START)/scan_chains.txt]
foreach line [split [read $source] "\n"] {
  if {$line eq ""} continue
  set fields [split $line " "]
  lappend chain_order [lrange $fields 0 2]
  dict set chains [lindex $fields 1] [lrange $fields 4 end]
}
close $source
set clock_changes {}
foreach item $new_flops {
  lassign $item inst clock
  if {![dict exists $sinks $clock]} { error "no register on clock $clock for [$inst getName]" }
  lassign [center $inst] x y
  set nearest ""
  set best 1e18
  foreach other [dict get $sinks $clock] {
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  set si [$nearest findITerm SI]
  set previous [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $previous
  $si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set placed 0
  dict for {port members} $chains {
    set index [lsearch -exact $members [$nearest getName]]
    if {$index < 0} continue
    dict set chains $port [linsert $members $index [$inst getName]]
    set placed 1
  }
  if {!$placed} { error "[$nearest getName] is on no scan chain" }
  lappend clock_changes "[plain [$inst getName]] on leaf [$leaf getName] of $clock, [format %.1f [expr {$best / 1000.0}]] um from [plain [$nearest getName]], in the chain before it"
}
set report [open $out/scan_chains.txt w]
foreach head $chain_order {
  lassign $head word port clock
  set members [dict get $chains $port]
  puts $report "chain $port $clock [llength $members] [join $members { }]"
}
close $report

# Nets whose pins changed lose their wires, so that the ECO stage routes them
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins && ![dict exists $crossed $name]} continue
  lappend touched $name
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
}

# Every old cell must stand where it stood
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend moved $name }
}
if {[llength $resized] || [llength $moved]} { error "the change resized [llength $resized] and moved [llength $moved] old cells" }

set summary [open $reports/changes.txt w]
puts $summary "cells added [llength $added], removed [llength $removed], resized 0, moved 0, nets without wires [llength $touched], nets removed $nets_removed"
puts $summary "new registers [llength $new_flops], inverters [dict size $inverters], tie cells $ties, port buffers $port_buffers, old nets that meet new cells [dict size $crossed]"
foreach line $clock_changes { puts $summary "clock $line" }
foreach name $added { puts $summary "added $name" }
foreach name $removed { puts $summary "removed $name" }
foreach name [lsort $touched] { puts $summary "net $name" }
close $summary
puts "change: [llength $added] cells added, [llength $removed] removed, 0 resized, 0 moved, [llength $touched] nets to route"
foreach line $clock_changes { puts "change: clock tree: $line" }

write_db $out/change.odb
