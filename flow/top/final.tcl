# NORTH BAND M8 STRIPS
# Over the north band pdngen leaves a VDD strip 48 nm below a VSS strip, both
# 112 nm tall, where the deck asks 80 nm between M8 shapes of that height. The
# VDD strip and its V8 cuts are moved down 36 nm after routing. M8 and M9
# carry no signal here, so no route changes, and the V7 cuts beneath stay
# inside the strip, 4 nm from its new top edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom [expr {[[$block getCoreArea] yMax] - 2 * $dbu}]
set strip_shift [expr {-round(0.036 * $dbu)}]
set strip_gap [expr {round(0.080 * $dbu)}]

set ground_strips {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box yMin] > $band_bottom} {
      lappend ground_strips [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
}

set moved 0
foreach swire [[$block findNet VDD] getSWires] {
  set boxes [$swire getWires]

  # strips too close to a VSS strip
  set strips {}
  foreach box $boxes {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box yMin] <= $band_bottom} {
      continue
    }
    foreach ground $ground_strips {
      lassign $ground x1 x2 ground_bottom
      if {$x1 < [$box xMax] && $x2 > [$box xMin] && $ground_bottom > [$box yMax]
          && $ground_bottom - [$box yMax] < $strip_gap} {
        lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # the strips and the V8 cuts in them
  foreach box $boxes {
    set inside 0
    foreach strip $strips {
      lassign $strip x1 y1 x2 y2
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set type [$box getWireShapeType]
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
        continue
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $via $x [expr {$y + $strip_shift}] $type
    } else {
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M8"} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $strip_shift}] $x2 [expr {$y2 + $strip_shift}] $type
    }
    incr moved
  }
}
puts "north band: $moved VDD shapes on M8 and V8 moved down"
