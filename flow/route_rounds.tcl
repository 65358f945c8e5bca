# Wires, guides, marker reports and the round schedule of the single-round
# detailed routes in the ECO and late-change route stages

# The routed wire of a net as its encoded path
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set print {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend print [$wire getOpcode $index] [$wire getData $index]
  }
  return $print
}

# A net's guides as plain values, to give them back after its wires are
# destroyed
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $guides
}

# Guides from net_guides given back to a net
proc give_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}

# The router's marker report as {type layer x1 y1 x2 y2 sources} (um)
proc read_markers {file} {
  set report [open $file]
  set markers {}
  set type ""
  set sources ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set sources ""
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list [string trim $type] $layer $x1 $y1 $x2 $y2 [string trim $sources]]
    }
  }
  close $report
  return $markers
}

# Rounds of the single-round route. The router takes a net into its workers
# from the guides in the first round alone, and an incremental round routes
# the nets without wires and keeps the others, so the first two rounds are
# incremental; a first repair round left every touched net without wires
# (4,968 open nets on the late change's slice, 860 on top-18). Then the
# repair rounds of the router's own schedule from its fourth round on,
# without its rounds that rip up every net of a worker (one of them changed
# 1,831 kept nets on the late change's slice and took it from 218 markers to
# 620). Each round: worker size, offset, iterations, and the scales of the
# shape, marker and fixed-shape costs, the rip-up mode and whether guides are
# followed.
set shape_cost 8
set marker_cost 32
set route_schedule {
  {7 0 3 1 0 1 3 1} {7 -2 3 1 0.25 1 3 1}
  {7 0 8 1 1 2 0 0} {7 -1 8 1 1 2 0 0} {7 -2 8 1 1 2 0 0} {7 -3 8 1 1 2 0 0} {7 -4 8 1 1 2 0 0}
  {7 -5 8 1 1 2 0 0} {7 -6 8 1 1 2 0 0} {7 0 8 2 1 3 0 0} {7 -1 8 2 1 3 0 0} {7 -2 8 2 1 3 0 0}
  {7 -3 8 2 1 3 0 0} {7 -4 8 2 1 3 0 0} {7 -5 8 2 1 4 0 0} {7 -6 8 2 1 4 0 0}
  {7 0 8 4 1 4 0 0} {7 -1 8 4 1 4 0 0} {7 -2 8 4 1 10 0 0} {7 -3 8 4 1 10 0 0} {7 -4 8 4 1 10 0 0}
  {7 -5 8 1 1 10 2 0} {7 -6 8 4 1 10 0 0} {7 0 8 8 2 10 0 0} {7 -1 8 8 2 10 0 0}
  {7 -2 8 8 2 10 0 0} {7 -3 8 8 2 10 0 0} {7 -4 8 1 1 50 2 0}
}

# A wire as a list of decoded operations. A patch (RECT) keeps its four
# offsets from the wire's own data, since the decoder returns them to C++
# callers alone.
proc wire_ops {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        set index [$decoder getJunctionId]
        set offsets {}
        for {set step 0} {$step < 4} {incr step} { lappend offsets [$wire getData [expr {$index + $step}]] }
        lappend ops [list rect {*}$offsets]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lappend ops [list rule [$decoder getRule]] }
      12 { break }
      default {
        odb::delete_dbWireDecoder $decoder
        error "wire of [[$wire getNet] getName]: wire operation $op is not handled"
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

# The net's wire encoded again with every path of the given type (ROUTED or
# FIXED). The router takes a net whose wire is FIXED as fixed and does not rip
# it up.
proc set_wire_type {net type} {
  set ops [wire_ops [$net getWire]]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    set rule {}
    if {[lindex $ops [expr {$index + 1}] 0] eq "rule"} { set rule [lindex $ops [expr {$index + 1}] 1] }
    switch [lindex $op 0] {
      path - junction { $encoder newPath [lindex $op 1] $type {*}$rule }
      short { $encoder newPathShort [lindex $op 1] [lindex $op 2] $type {*}$rule }
      vwire { $encoder newPathVirtualWire [lindex $op 1] [lindex $op 2] $type {*}$rule }
      point { $encoder addPoint [lindex $op 1] [lindex $op 2] }
      point_ext { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
      via { $encoder addVia [lindex $op 1] }
      tech_via { $encoder addTechVia [lindex $op 1] }
      rect { $encoder addRect {*}[lrange $op 1 4] }
      iterm { $encoder addITerm [lindex $op 1] }
      bterm { $encoder addBTerm [lindex $op 1] }
      rule { }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
