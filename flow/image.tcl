# Outline, macros, cells and pins of the placed level, as rectangles for its picture

read_db $::env(OUT)/place.odb
set block [ord::get_db_block]
set shapes [open $::env(OUT)/place.shapes w]
set die [$block getDieArea]
puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "strap" : "pin"}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $shapes
