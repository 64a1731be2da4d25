source flow/kit.tcl
open_stage 2_3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP
# Kinds follow the cells that the BI_COUNT change took; every input goes to the group's tie cell.
set group_cells {
  INVx2_ASAP7_75t_R inv 2
  NAND2x1_ASAP7_75t_R nand2 2
  NOR2x1_ASAP7_75t_R nor2 2
  AOI22x1_ASAP7_75t_R aoi22 1
  AO32x1_ASAP7_75t_R ao32 1
  AO22x1_ASAP7_75t_R ao22 1
  XOR2x1_ASAP7_75t_R xor2 1
  BUFx2_ASAP7_75t_R buf 2
  SDFHx1_ASAP7_75t_R flop 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_width [expr {[$tie_master getWidth] + $site_width}]
foreach {master_name kind count} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set group_width [expr {$group_width + $count * ([$master getWidth] + $site_width)}]
}

# LOGIC BAND
# From the core's south edge to the slices' south edge, across the core. Under the slices the rows
# stop short by the row halo.
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "snoop_slice"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top} {
    lappend band_rows $row
  }
}
puts [format "Band %.2f to %.2f um, %d rows" [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}] \
  [llength $band_rows]]

# FREE STRETCHES
# Each row's stretches between the cells already placed (taps) and the macros.
proc free_stretches {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box yMax] <= [$box yMin] || [$inst_box yMin] >= [$box yMax]} continue
    if {[$inst_box xMax] <= [$box xMin] || [$inst_box xMin] >= [$box xMax]} continue
    lappend taken [list [$inst_box xMin] [$inst_box xMax]]
  }
  set stretches {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$left > $start} {
      lappend stretches [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < [$box xMax]} {
    lappend stretches [list $start [$box xMax]]
  }
  return $stretches
}
set row_stretches {}
foreach row $band_rows {
  lappend row_stretches [list $row [free_stretches $row]]
}

# GRID
# 10 columns by 3 rows over the band; each group takes the free stretch nearest its grid point that
# holds it whole, with a site to spare at each end.
set columns 10
set grid_rows 3
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double($band_top - $band_bottom) / $grid_rows}]
set group 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set target_y [expr {$band_bottom + ($grid_row + 0.5) * $pitch_y}]
    set best {}
    foreach item $row_stretches {
      lassign $item row stretches
      set box [$row getBBox]
      set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      foreach stretch $stretches {
        lassign $stretch left right
        set low [expr {$left + $site_width}]
        set high [expr {$right - $site_width - $group_width}]
        if {$high < $low} continue
        set x [expr {min(max($target_x - $group_width / 2.0, $low), $high)}]
        set x [expr {$low + int(($x - $low) / $site_width) * $site_width}]
        set distance [expr {hypot($x + $group_width / 2.0 - $target_x, $row_y - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $x]
        }
      }
    }
    if {$best eq ""} {
      error "no free stretch for spare group $group"
    }
    lassign $best distance row x

    # One row of cells, the tie cell first, a free site between neighbours.
    set name [format "spare_g%02d" $group]
    set net [odb::dbNet_create $block ${name}_low]
    $net setSigType SIGNAL
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set x [expr {$x + [$tie_master getWidth] + $site_width}]
    foreach {master_name kind count} $group_cells {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        set x [expr {$x + [$master getWidth] + $site_width}]
      }
    }
    # Held from repair once wired.
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    $net setDoNotTouch 1
    puts [format "SPARES %s at (%.2f, %.2f) um, %.1f um from its grid point" $name \
      [expr {double([[$tie getBBox] xMin]) / $dbu}] [expr {double($y) / $dbu}] [expr {$distance / $dbu}]]

    # The stretch that the group took is split around it.
    set taken_left [lindex $best 2]
    set taken_right $x
    set updated {}
    foreach item $row_stretches {
      lassign $item item_row stretches
      if {$item_row eq $row} {
        set split {}
        foreach stretch $stretches {
          lassign $stretch left right
          if {$right <= $taken_left || $left >= $taken_right} {
            lappend split $stretch
            continue
          }
          if {$left < $taken_left} {
            lappend split [list $left $taken_left]
          }
          if {$right > $taken_right} {
            lappend split [list $taken_right $right]
          }
        }
        set stretches $split
      }
      lappend updated [list $item_row $stretches]
    }
    set row_stretches $updated
    incr group
  }
}

global_connect
set spare_count [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] spare_*]]
puts "SPARES $group groups, $spare_count cells with their tie cells"
save_stage 2_4_spares
