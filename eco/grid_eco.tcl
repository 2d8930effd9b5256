# Metal-only change of the supply grid on the routed database. The chip can meet the met5
# straps only at their ends, so the straps are widened and each met4 to met5 junction gets
# a column of via4 cuts as tall as the wider strap allows. Nothing below via4 is touched.
read_db $::env(DESIGN_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set via4 [$tech findLayer via4]
set met5 [$tech findLayer met5]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# SETTINGS
# met5 keeps its pitch of 27.2 um, so a 4.8 um strap leaves 8.8 um to the next one.
set strap_width [to_dbu [expr {[info exists ::env(GRID_STRAP_WIDTH)] ? $::env(GRID_STRAP_WIDTH) : 4.8}]]
set cut [to_dbu 0.8]
set cut_spacing [to_dbu 0.8]
set met4_enclosure [to_dbu 0.19]
set met5_enclosure [to_dbu 0.31]

# MET4 UNDER THE JUNCTIONS
# The grid's own met4 straps and the met4 bars of each SRAM ring, per supply net.
proc met4_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::met4} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $::met4} {
          set rect [$geometry getBox]
          $transform apply $rect
          lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $shapes
}

# The met4 shape that holds a junction at (x, y) across its whole width.
proc shape_at {shapes x y half_width} {
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x0 <= $x - $half_width && $x + $half_width <= $x1 && $y0 <= $y && $y <= $y1} {
      return $shape
    }
  }
  return {}
}

# One via per met4 width and number of cuts, named as the grid names its own.
array set eco_vias {}
proc eco_via {met4_width rows} {
  set name "via4_eco_${met4_width}_${::strap_width}_${rows}"
  if {[info exists ::eco_vias($name)]} {
    return $::eco_vias($name)
  }
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$::tech findViaGenerateRule M4M5_PR]
  set params [odb::dbViaParams]
  $params setBottomLayer $::met4
  $params setCutLayer $::via4
  $params setTopLayer $::met5
  $params setXCutSize $::cut
  $params setYCutSize $::cut
  $params setXCutSpacing $::cut_spacing
  $params setYCutSpacing $::cut_spacing
  $params setNumCutRows $rows
  $params setNumCutCols 1
  set span [expr {$rows * $::cut + ($rows - 1) * $::cut_spacing}]
  $params setXBottomEnclosure [expr {($met4_width - $::cut) / 2}]
  $params setYBottomEnclosure $::met4_enclosure
  $params setXTopEnclosure $::met5_enclosure
  $params setYTopEnclosure [expr {($::strap_width - $span) / 2}]
  $via setViaParams $params
  set ::eco_vias($name) $via
  return $via
}

# STRAPS AND JUNCTIONS
set widened 0
set junctions 0
array set cut_count {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes [met4_shapes $net]
  foreach swire [$net getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $met4 && [$via getTopLayer] eq $met5} {
          lappend vias $box
        }
      } elseif {[$box getTechLayer] eq $met5} {
        lappend straps $box
      }
    }

    foreach box $straps {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set shape_type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $met5 $x0 [expr {$center - $strap_width / 2}] $x1 [expr {$center + $strap_width / 2}] $shape_type
      incr widened
    }

    # As many cuts as fit both the strap and the met4 shape under it, centred on the strap.
    foreach box $vias {
      lassign [$box getViaXY] x y
      set shape_type [$box getWireShapeType]
      set met4_width 0
      foreach via_box [$box getViaBoxes] {
        if {[$via_box getTechLayer] eq $met4} {
          set met4_width [expr {[$via_box xMax] - [$via_box xMin]}]
        }
      }
      set shape [shape_at $shapes $x $y [expr {$met4_width / 2}]]
      if {$shape eq {}} {
        error "grid_eco: no met4 shape of $net_name under the junction at ($x, $y)"
      }
      lassign $shape sx0 sy0 sx1 sy1
      set room [expr {min($y - $sy0 - $met4_enclosure, $sy1 - $y - $met4_enclosure, $strap_width / 2 - $met5_enclosure)}]
      set rows 1
      while {($rows + 1) * $cut + $rows * $cut_spacing <= 2 * $room} {
        incr rows
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [eco_via $met4_width $rows] $x $y $shape_type
      incr junctions
      incr cut_count($rows)
    }
  }

  # The block pins are the straps themselves.
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$layer eq $met5} {
        set center [expr {($y0 + $y1) / 2}]
        set y0 [expr {$center - $strap_width / 2}]
        set y1 [expr {$center + $strap_width / 2}]
      }
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus $status
  }
}

puts "GRID straps widened $widened to [expr {$strap_width / double($dbu)}] um, junctions $junctions"
foreach rows [lsort -integer [array names cut_count]] {
  puts "GRID junctions with $rows cuts: $cut_count($rows)"
}

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
