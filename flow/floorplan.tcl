set flow_dir [file dirname [info script]]
source $flow_dir/stage.tcl
set platform $::env(PLATFORM_DIR)

# TECHNOLOGY AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
source $flow_dir/technology.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/scan_swap.tcl

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed at RTL freeze (settings.tcl). It was sized from the
# measured cell area for the starting utilization, with the width a multiple
# of six site widths, so that every macro column starts on the site grid,
# and the height a whole number of rows. The utilization is reported below
# and held to its target by make check-routed.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACRO GROUPS
# Macro rows start on multiples of 2.16 um, eight cell rows.
set macro_step 2.16

set groups {payload recovery pc}
foreach group $groups {
  set macros($group) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  set found 0
  foreach group $groups {
    if {[regexp "g_${group}\\D{0,3}(\\d+)" $name -> index]} {
      dict set macros($group) $index $inst
      set found 1
    }
  }
  if {!$found} {
    error "macro $name belongs to no memory group"
  }
}
foreach {group count} {payload 16 recovery 4 pc 8} {
  if {[dict size $macros($group)] != $count} {
    error "expected $count $group macros, found [dict size $macros($group)]"
  }
}

proc place_memory {inst x y orient} {
  global dbu macro_halo
  set halo [expr {round($macro_halo * $dbu)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# MACRO PLACEMENT
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set pair_pitch [expr {$core_width / 6}]
# Macro origins sit on the 2.16 um grid that rows and M4 tracks share, so
# every macro pin lies on an M4 track. The two rows stand a halo apart, or
# the grid trims the straps over their facing rails.
set row_pitch [expr {$macro_step * ceil(($macro_height + $macro_halo) / $macro_step)}]
set upper_row [expr {$macro_step * floor(($core_top - $north_strip - $macro_height) / $macro_step)}]
set lower_row [expr {$upper_row - $row_pitch}]
set band_bottom $lower_row

# Every column holds a pair whose pins face the channel between them: the
# left macro is mirrored so its pin edge turns east. Payload lane banks 2k
# and 2k+1 of copy 0 sit in the upper row of column k, those of copy 1 under
# them. Columns 4 and 5 carry the retire PC copies over the recovery fields.
set north_columns {}
for {set k 0} {$k < 4} {incr k} {
  set lane [expr {2 * $k}]
  lappend north_columns [list \
    [dict get $macros(payload) $lane] [dict get $macros(payload) [expr {$lane + 1}]] \
    [dict get $macros(payload) [expr {$lane + 8}]] [dict get $macros(payload) [expr {$lane + 9}]]]
}
lappend north_columns [list \
  [dict get $macros(pc) 4] [dict get $macros(pc) 5] \
  [dict get $macros(recovery) 0] [dict get $macros(recovery) 1]]
lappend north_columns [list \
  [dict get $macros(pc) 6] [dict get $macros(pc) 7] \
  [dict get $macros(recovery) 2] [dict get $macros(recovery) 3]]

# Macros that meet back to back keep a gap of eight sites, because their
# obstructions would otherwise touch.
set back_gap 0.432
proc column_edges {column} {
  global core_left pair_pitch back_gap macro_width
  set left_x [expr {$core_left + $column * $pair_pitch + ($column > 0 ? $back_gap / 2 : 0)}]
  set right_x [expr {$core_left + ($column + 1) * $pair_pitch - ($column < 5 ? $back_gap / 2 : 0) - $macro_width}]
  return [list $left_x $right_x]
}

set column 0
foreach macros_of_column $north_columns {
  lassign $macros_of_column upper_left upper_right lower_left lower_right
  lassign [column_edges $column] left_x right_x
  place_memory $upper_left $left_x $upper_row MY
  place_memory $upper_right $right_x $upper_row R0
  place_memory $lower_left $left_x $lower_row MY
  place_memory $lower_right $right_x $lower_row R0
  incr column
}

# The PC read copies stand in the south-west corner over the pc_ pins, one
# pair for each read port.
set south_row [expr {$macro_step * ceil(($core_bottom + $south_strip) / $macro_step)}]
for {set port 0} {$port < 2} {incr port} {
  lassign [column_edges $port] left_x right_x
  place_memory [dict get $macros(pc) [expr {2 * $port}]] $left_x $south_row MY
  place_memory [dict get $macros(pc) [expr {2 * $port + 1}]] $right_x $south_row R0
}

# A revision may keep the global placer out of the PC read channels, so
# that wires between the cells on either side do not cross over the macros.
# The blockage is soft, since the channel's taps stand under it.
if {[info exists pc_channel_blockage] && $pc_channel_blockage} {
  for {set port 0} {$port < 2} {incr port} {
    lassign [column_edges $port] left_x right_x
    set blockage [odb::dbBlockage_create $block \
      [expr {round(($left_x + $macro_width + $macro_halo) * $dbu)}] [expr {round($south_row * $dbu)}] \
      [expr {round(($right_x - $macro_halo) * $dbu)}] [expr {round(($south_row + $macro_height) * $dbu)}]]
    $blockage setSoft
  }
}

# FIXED PINS
# The core clock enters at the middle of the west edge, the ring clock and
# reset beside the ring ports. Each scan chain has its ports in its own
# slot of the west edge, chain 0 at the bottom, and the ring chain below it.
proc edge_pin {name x y} {
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.084 0.024} \
    -force_to_die_boundary
}

set middle [expr {$die_height / 2}]
edge_pin clk_core 0 $middle
edge_pin rst_core_n 0 [expr {$middle - 1.44}]
edge_pin scan_en 0 [expr {$middle + 1.44}]

set ring_middle [expr {($core_bottom + $band_bottom - $macro_halo) / 2}]
edge_pin clk_ring $die_width $ring_middle
edge_pin rst_ring_n $die_width [expr {$ring_middle - 1.44}]

set slot [expr {$core_height / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set y [expr {$core_bottom + ($chain + 0.5) * $slot}]
  edge_pin "scan_in\[$chain\]" 0 [expr {$y + 0.48}]
  edge_pin "scan_out\[$chain\]" 0 [expr {$y - 0.48}]
}
edge_pin "scan_in\[$ring_chain\]" 0 [expr {$core_bottom + 1.44}]
edge_pin "scan_out\[$ring_chain\]" 0 [expr {$core_bottom + 0.48}]

# A later stepping in the same place of the chip takes every pin from the
# released layout (PIN_DEF).
if {[info exists ::env(PIN_DEF)]} {
  source $flow_dir/pins_from_def.tcl
} else {
  source $flow_dir/pins.tcl
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/power_grid.tcl

# REPORTS
set report [open $reports/floorplan.rpt w]
puts $report [format "standard cells after scan swap  %10.1f um2" $cell_area]
puts $report [format "macros                          %10.1f um2" $macro_area]
puts $report [format "core                            %10.1f um2  (%.2f x %.2f um)" \
  [expr {$core_width * $core_height}] $core_width $core_height]
puts $report [format "die                             %10.1f um2  (%.2f x %.2f um)" \
  [expr {$die_width * $die_height}] $die_width $die_height]
puts $report [format "utilization                     %10.1f %%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "macro channel                   %10.2f um" [expr {$pair_pitch - 2 * $macro_width - $back_gap}]]
foreach side {north south east west} {
  set edge_pins($side) 0
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y >= $core_top} {
    incr edge_pins(north)
  } elseif {$y <= $core_bottom} {
    incr edge_pins(south)
  } elseif {$x >= $core_right} {
    incr edge_pins(east)
  } else {
    incr edge_pins(west)
  }
}
foreach side {north south east west} {
  puts $report [format "pins %-5s                      %10d" $side $edge_pins($side)]
}
close $report

report_design_area
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

write_db $results/$design.odb
write_def $results/$design.def
