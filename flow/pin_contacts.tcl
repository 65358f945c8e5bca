# Where a routed wire meets pins and cells that it must not lean on

# Copies of the routed signal wires by net name. Extraction orders every wire
# again, and the detailed router reads an ordered wire differently from its
# own, so a stage that extracts puts these copies back.
proc wire_copies {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set wires [$net getName] $copy
  }
  return $wires
}

# Index of the gcell that holds a coordinate, and whether it lies on a grid line
proc gcell_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} { set low $middle } else { set high [expr {$middle - 1}] }
  }
  return [list $low [expr {[lindex $lines $low] == $value}]]
}

# Pin shapes above M1 of each standard cell pin of a net, with the gcells of its access points
proc upper_pin_shapes {net} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xlines [$grid getGridX]
  set ylines [$grid getGridY]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]

    # macro pins take no preferred access point, and the router reaches them where they lie
    if {[[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { error "orientation $orient of [$inst getName] is not handled" }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] origin_x origin_y
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        lappend shapes [list [$layer getName] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
      }
    }
    if {![llength $shapes]} continue

    # access points are kept relative to the placed cell's lower left corner
    set cells {}
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      lappend cells [list [lindex [gcell_index $xlines [expr {$origin_x + $x}]] 0] [lindex [gcell_index $ylines [expr {$origin_y + $y}]] 0]]
    }
    lappend pins [list $shapes $cells]
  }
  return [list $pins $xlines $ylines]
}

# A contact (layer and box) off the gcell of every access point of its pin
proc contact_off_access {contact pins xlines ylines} {
  lassign $contact layer x1 y1 x2 y2
  foreach pin $pins {
    lassign $pin shapes cells
    foreach shape $shapes {
      lassign $shape shape_layer shape_x1 shape_y1 shape_x2 shape_y2
      if {$shape_layer ne $layer} continue
      set low_x [expr {max($x1, $shape_x1)}]
      set high_x [expr {min($x2, $shape_x2)}]
      set low_y [expr {max($y1, $shape_y1)}]
      set high_y [expr {min($y2, $shape_y2)}]
      if {$low_x > $high_x || $low_y > $high_y} continue
      lassign [gcell_index $xlines $low_x] column_low on_low_x
      lassign [gcell_index $xlines $high_x] column_high on_high_x
      lassign [gcell_index $ylines $low_y] row_low on_low_y
      lassign [gcell_index $ylines $high_y] row_high on_high_y
      if {$column_low != $column_high || $row_low != $row_high} { return 1 }
      if {$on_low_x || $on_high_x || $on_low_y || $on_high_y} { return 1 }
      if {[list $column_low $row_low] ni $cells} { return 1 }
    }
  }
  return 0
}

# Segments and via centres of the wire, checked against the net's upper pin shapes
proc wire_off_access {net wire} {
  lassign [upper_pin_shapes $net] pins xlines ylines
  if {![llength $pins]} { return 0 }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set found 0
  while {!$found} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
      continue
    }
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last eq ""} { set last [list $x $y] }
      lassign $last last_x last_y
      set contact [list $layer [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
      set found [contact_off_access $contact $pins $xlines $ylines]
      set last [list $x $y]
      continue
    }
    if {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] && $last ne ""} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lassign $last x y
      foreach via_layer [list $bottom $top] {
        if {[contact_off_access [list $via_layer $x $y $x $y] $pins $xlines $ylines]} { set found 1 }
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $found
}

# Boxes (dbu) of cells, bucketed by tile for wire_meets_boxes
proc box_tiles {boxes tile} {
  set tiles [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set column [expr {$x1 / $tile}]} {$column <= $x2 / $tile} {incr column} {
      for {set row [expr {$y1 / $tile}]} {$row <= $y2 / $tile} {incr row} {
        dict lappend tiles "$column,$row" $box
      }
    }
  }
  return $tiles
}

# Whether a wire has a segment or via on one of the layers that overlaps a box
proc wire_meets_boxes {wire layers tiles tile} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set found 0
  while {!$found} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
      continue
    }
    set check {}
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last last_x last_y
        if {$layer in $layers} { set check [list [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]] }
      }
      set last [list $x $y]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] && $last ne ""} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lassign $last x y
      if {$bottom in $layers || $top in $layers} { set check [list $x $y $x $y] }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
    if {![llength $check]} continue
    lassign $check x1 y1 x2 y2
    for {set column [expr {$x1 / $tile}]} {$column <= $x2 / $tile && !$found} {incr column} {
      for {set row [expr {$y1 / $tile}]} {$row <= $y2 / $tile && !$found} {incr row} {
        if {![dict exists $tiles "$column,$row"]} continue
        foreach box [dict get $tiles "$column,$row"] {
          lassign $box bx1 by1 bx2 by2
          if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} { set found 1; break }
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $found
}
