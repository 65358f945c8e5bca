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
