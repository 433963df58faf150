# SPARE GROUP CONTENTS
# ASAP7 has no multiplexer cell: AO22 with the group's inverter on the
# select serves as one.
set spare_gates {NAND2x1 NAND3x1 NOR2x1 NOR3x1 AOI21x1 AOI22x1 OAI21x1 OAI22x1 AO22x1 OA22x2 MAJx2 INVx2}
set spare_flop SDFHx1
set spare_tie TIELOx1

set core_net [[$block findBTerm clk_core] getNet]
set ring_net [[$block findBTerm clk_ring] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

set core_box [$block getCoreArea]
set tile [expr {round($spare_tile * $dbu)}]
set columns [expr {int(ceil(double([$core_box dx]) / $tile))}]
set rows [expr {int(ceil(double([$core_box dy]) / $tile))}]

# RING TILES
set ring_tiles {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[clock_source [$clock getNet]] eq "clk_ring"} {
    lassign [$inst getLocation] x y
    dict set ring_tiles [expr {($x - [$core_box xMin]) / $tile}],[expr {($y - [$core_box yMin]) / $tile}] 1
  }
}

# FREE SPOT IN EACH TILE
# The group goes to the free row point nearest the tile centre, so a tile
# that is mostly macro still gets its group in the channel beside it. Row
# pieces of 8 um or more come first, and the point keeps 4 um from their
# ends, so legalizing leaves the group inside its tile.
proc free_spot {x_low y_low x_high y_high margin} {
  global block dbu
  set margin [expr {round($margin * $dbu)}]
  set centre_x [expr {($x_low + $x_high) / 2}]
  set centre_y [expr {($y_low + $y_high) / 2}]
  set best {}
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high} {
      continue
    }
    set left [expr {max([$box xMin], $x_low) + $margin}]
    set right [expr {min([$box xMax], $x_high) - $margin}]
    if {$right < $left} {
      continue
    }
    set x [expr {min(max($centre_x, $left), $right)}]
    set distance [expr {abs($x - $centre_x) + abs([$box yMin] - $centre_y)}]
    if {$distance < $best_distance} {
      set best [list $x [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

proc spare_cell {master name x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# GROUPS
set groups 0
set ring_groups 0
set skipped {}
set crowded {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x_low [expr {[$core_box xMin] + $column * $tile}]
    set y_low [expr {[$core_box yMin] + $row * $tile}]
    set x_high [expr {min($x_low + $tile, [$core_box xMax])}]
    set y_high [expr {min($y_low + $tile, [$core_box yMax])}]
    set spot [free_spot $x_low $y_low $x_high $y_high 4]
    if {$spot eq ""} {
      set spot [free_spot $x_low $y_low $x_high $y_high 0]
      lappend crowded "$column,$row"
    }
    if {$spot eq ""} {
      lappend skipped "$column,$row"
      continue
    }
    lassign $spot x y
    set prefix spare_${column}_${row}

    set tie [spare_cell $spare_tie$spare_suffix ${prefix}_tie $x $y]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net

    set index 0
    foreach gate $spare_gates {
      set inst [spare_cell $gate$spare_suffix ${prefix}_[string tolower $gate]_$index $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      incr index
    }

    set clocks [list $core_net $core_net]
    if {[dict exists $ring_tiles $column,$row]} {
      set clocks [list $core_net $ring_net]
      incr ring_groups
    }
    set index 0
    foreach clock $clocks {
      set flop [spare_cell $spare_flop$spare_suffix ${prefix}_flop_$index $x $y]
      [$flop findITerm CLK] connect $clock
      [$flop findITerm D] connect $tie_net
      [$flop findITerm SE] connect $scan_enable
      incr index
    }
    incr groups
  }
}

set report [open $reports/spare_cells.rpt w]
puts $report "tiles of $spare_tile um: $columns x $rows"
puts $report "spare groups: $groups, of [expr {[llength $spare_gates] + 2}] cells and a tie cell each"
puts $report "groups with a ring clock flop: $ring_groups"
puts $report "tiles without rows: [join $skipped { }]"
puts $report "tiles with only short rows, whose group may spill into a neighbour: [join $crowded { }]"
close $report
