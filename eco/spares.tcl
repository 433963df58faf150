# BASE DATABASE
# Both changes open the routed database with the stage settings, its
# corners and the flow's routing layers.
set flow_dir [file join $eco_dir .. flow]
source $flow_dir/stage.tcl
# The change touches a few dozen nets, so four threads are enough.
set_thread_count 4

set ::clock_tree_built 1
read_db $::env(INPUT_DB)
source $flow_dir/corners.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set gate_limit 29

# NETLIST QUERIES
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc location {inst} {
  return [$inst getLocation]
}

# Synthesis appends the kind of flop to each register name.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# Clock port behind a flop, and whether a clock gate lies on the way.
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  set gated 0
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {[string match ICG* [master_of $source]]} {
      set gated 1
      set net [pin_net $source CLK]
    } else {
      set net [pin_net $source A]
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gated]
}

# SPARE CELLS
# A spare is free while every input hangs on a tie cell and its output
# drives nothing. The flops only need a tied D pin, since their output
# feeds the scan chain.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [string match TIELO* [master_of [driver $net]]]
}

proc spare_free {inst} {
  if {[string match SDFH* [master_of $inst]]} {
    return [tied [$inst findITerm D]]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      return 0
    }
  }
  return 1
}

set touched [dict create]
set losing [dict create]
set renamed {}
set unloaded {}
set used {}
set gates {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# A net that gives up a pin keeps a wire into a pin of another net.
proc lose {net} {
  touch $net
  dict set ::losing [$net getName] $net
}

# Nearest free spare of a master to a point, with an optional clock for flops.
proc take_spare {master x y {clock ""}} {
  set best NULL
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [master_of $inst] ne "${master}$::spare_suffix"} {
      continue
    }
    if {[$inst getName] in $::used || ![spare_free $inst]} {
      continue
    }
    if {$clock ne "" && [clock_root $inst] ne [list $clock 0]} {
      continue
    }
    lassign [location $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $master $clock"
  }
  lappend ::used [$best getName]
  return $best
}

# Takes a spare input off its tie. The tie net stays on its cell even when
# no load is left, because sign-off counts a tie cell with an open output as
# removed. Such a net loses its wire and is not routed again.
proc untie {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  lose $net
  if {[llength [$net getITerms]] == 1} {
    lappend ::unloaded [$net getName]
  }
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    if {[tied $iterm]} {
      untie $iterm
    } else {
      lose [$iterm getNet]
      $iterm disconnect
    }
  }
  $iterm connect $net
  touch $net
}

# Moves a register's D pin from its old net to a new one.
proc redirect {inst net} {
  attach [$inst findITerm D] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  touch $net
  return $net
}

# Centre of the cells that drive a list of nets, or of all cells on a net
# that a port drives.
proc centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    if {[catch {driver $net} source]} {
      set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    } else {
      set cells [list $source]
    }
    foreach cell $cells {
      lassign [location $cell] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Builds one gate from a spare near the cells that drive its inputs, or
# near a given cell. Pins left out of the list stay on their tie cells, at
# logic 0.
proc gate {master output pins {near ""}} {
  if {$near eq ""} {
    lassign [centre [lsort -unique [dict values $pins]]] x y
  } else {
    lassign [location $near] x y
  }
  set inst [take_spare $master $x $y]
  foreach {pin net} $pins {
    attach [$inst findITerm $pin] $net
  }
  set net [new_net $output]
  [$inst findITerm Y] connect $net
  lappend ::gates [list [$inst getName] $master $output $pins]
  return $net
}

# A spare flop keeps its instance name, since sign-off counts a renamed cell
# as one removed and one added. Its output net, which also feeds the next
# scan input, takes the name of the inverted register instead.
proc flop {clock near name} {
  lassign [location $near] x y
  set inst [take_spare SDFHx1 $x $y $clock]
  set net [pin_net $inst QN]
  set old_name [$net getName]
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  $net rename $name
  lappend ::renamed $old_name $name
  touch $net
  lappend ::gates [list [$inst getName] SDFHx1 $name [list CLK [pin_net $inst CLK]]]
  return $inst
}

# FROZEN VIEW
# Cells are keyed by name, as sign-off keys them, so that a renamed cell
# counts as one removed and one added here too.
proc placement {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc cell_changes {before after} {
  set changes 0
  foreach name [dict keys $before] {
    if {![dict exists $after $name] || [dict get $before $name] ne [dict get $after $name]} {
      incr changes
    }
  }
  foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
      incr changes
    }
  }
  return $changes
}

# M1 OF THE ROUTING
# The routing draws M1 in the landing pad of every V1 cut, and in any M1
# wire. Both are taken net by net, with the pins that the net has at the
# time, so that each pad can be held to the pin it lands on. Nets are keyed
# by database id, which a renamed net keeps.
proc m1_shapes {} {
  set m1 [[ord::get_db_tech] findLayer M1]
  set pads [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set result [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set found {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $m1} {
          lappend found [list wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[$via getBottomLayer] ne $m1} {
        continue
      }
      set name [$via getName]
      if {![dict exists $pads $name]} {
        set outline [$via getBBox]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m1} {
            dict set pads $name [list [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}] \
              [expr {[$box xMax] - [$outline xMin]}] [expr {[$box yMax] - [$outline yMin]}]]
          }
        }
      }
      lassign [dict get $pads $name] left bottom right top
      set x [$shape xMin]
      set y [$shape yMin]
      lappend found [list $name [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    }
    if {$found ne {}} {
      dict set result [$net getId] [list [lsort -unique $found] [$net getITerms] [$net getName]]
    }
  }
  return $result
}

# Whether a box lies inside the M1 shapes of the given pins. It may
# straddle two shapes of an L-shaped pin, so the box is cut on their edges
# and every piece must lie in one of them.
proc inside_pins {box iterms} {
  lassign $box x0 y0 x1 y1
  set rects {}
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach iterm $iterms {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M1"} {
        continue
      }
      set rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend rects $rect
      lassign $rect left bottom right top
      foreach x [list $left $right] {
        if {$x > $x0 && $x < $x1} {
          lappend xs $x
        }
      }
      foreach y [list $bottom $top] {
        if {$y > $y0 && $y < $y1} {
          lappend ys $y
        }
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set covered 0
      foreach rect $rects {
        lassign $rect left bottom right top
        if {2 * $left <= $xa + $xb && $xa + $xb <= 2 * $right && 2 * $bottom <= $ya + $yb && $ya + $yb <= 2 * $top} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        return 0
      }
    }
  }
  return 1
}

# Pads and M1 wire that the change added, moved or removed. Where such a
# shape lies inside its pin, the cell already draws that M1 and the mask
# stays the same. Returns the count and the shapes that reach outside.
proc m1_changes {before after} {
  set changed 0
  set outside {}
  foreach id [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $id] ? [dict get $before $id] : {{} {} {}}}]
    set new [expr {[dict exists $after $id] ? [dict get $after $id] : {{} {} {}}}]
    if {[lindex $old 0] eq [lindex $new 0]} {
      continue
    }
    set name [expr {[lindex $new 2] ne "" ? [lindex $new 2] : [lindex $old 2]}]
    foreach {state shapes pins others} [list removed {*}[lrange $old 0 1] [lindex $new 0] added {*}[lrange $new 0 1] [lindex $old 0]] {
      foreach shape $shapes {
        if {$shape in $others} {
          continue
        }
        incr changed
        if {![inside_pins [lrange $shape 1 4] $pins]} {
          lappend outside "$name $state [join $shape]"
        }
      }
    }
  }
  return [list $changed $outside]
}

# ROUTING
# A net that only gains pins keeps its wire, so that its cuts into the old
# pins can stay. The router still moves cuts of kept and neighbouring nets
# to make way, and dont_touch does not stop it, so every V1 cut is held
# inside the M1 of its pin and the M1 shapes are compared afterwards.
proc route_touched {reports} {
  foreach net [dict values $::losing] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  file delete $reports/drc.rpt
  detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $reports/drc.rpt -verbose 0
  set violations 0
  if {[file exists $reports/drc.rpt]} {
    set channel [open $reports/drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  return $violations
}

# TIMING
# Setup and hold at both corners, from a fresh extraction.
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc slacks {endpoint} {
  set result {}
  foreach {scene delay} {func_slow max func_fast max func_slow min func_fast min} {
    set path [find_timing_paths -scenes $scene -path_delay $delay -to $endpoint]
    lappend result [expr {[llength $path] > 0 ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
  }
  return $result
}

# Worst slack of the whole design: setup at SS and hold at FF, in both modes.
proc worst_slacks {} {
  set result {}
  foreach {scene delay} {func_slow max func_fast min shift_slow max shift_fast min} {
    lappend result [format %.1f [worst_slack -$delay -scene $scene]]
  }
  return $result
}

# Pins over the slew or load limit, in any scene. This session's slews at
# SS read 4 to 7% above sign-off's, so a change that adds none here keeps
# that margin there.
proc electrical_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed line in the limit report: $line"
    }
  }
  return [lsort -unique $pins]
}

# REPORT
proc report_change {file limit endpoints fanout_checks facts m1_outside electrical_new} {
  global base_slacks base_worst
  set report [open $file w]
  puts $report "spare cells used"
  foreach entry $::gates {
    lassign $entry inst master output pins
    set pin_text {}
    foreach {pin net} $pins {
      lappend pin_text "$pin=[$net getName]"
    }
    puts $report [format "  %-28s %-8s %-28s %s" $inst $master $output [join $pin_text " "]]
  }
  puts $report [format "%-44s %d (limit %d)" "gates, flops included, all spares" [llength $::gates] $limit]
  puts $report [format "%-44s %d" "touched nets" [dict size $::touched]]
  puts $report "  [join [lsort [dict keys $::touched]] " "]"
  puts $report [format "%-44s %d" "renamed nets, base name first" [expr {[llength $::renamed] / 2}]]
  foreach {old new} $::renamed {
    puts $report "  $old $new"
  }
  puts $report [format "%-44s %d" "tie nets left without a load" [llength $::unloaded]]
  if {$::unloaded ne {}} {
    puts $report "  [join [lsort $::unloaded] " "]"
  }
  foreach {label value} $facts {
    puts $report [format "%-44s %s" $label $value]
  }
  foreach shape $m1_outside {
    puts $report "  outside its pin: $shape"
  }
  foreach pin $electrical_new {
    puts $report "  newly over the limit: $pin"
  }
  puts $report "worst slack of the design (ps), after the change, then in the base database"
  foreach label {"setup SS, func" "hold FF, func" "setup SS, shift" "hold FF, shift"} after [worst_slacks] base $base_worst {
    puts $report [format "  %-40s %7s  %7s" $label $after $base]
  }
  puts $report "slack at the touched registers (ps), after the change, then in the base database"
  puts $report [format "  %-40s %7s %7s %7s %7s  %7s %7s %7s %7s" "" {*}[lrepeat 2 setup setup hold hold]]
  puts $report [format "  %-40s %7s %7s %7s %7s  %7s %7s %7s %7s" "" {*}[lrepeat 4 SS FF]]
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set base [expr {[dict exists $base_slacks $name] ? [dict get $base_slacks $name] : [lrepeat 4 -]}]
    puts $report [format "  %-40s %7s %7s %7s %7s  %7s %7s %7s %7s" $name {*}[slacks $endpoint] {*}$base]
  }
  foreach {label net} $fanout_checks {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    puts $report "$label: [join $loads { }]"
  }
  close $report
}

# CHANGE START AND END
# The base slacks, cells and wiring faults are taken before the spares are
# rewired inside an incremental global route.
proc start_change {endpoints} {
  global results base_slacks base_worst cells_before wiring_faults_before m1_before electrical_before
  extract $results/base.spef
  set base_slacks {}
  foreach endpoint $endpoints {
    dict set base_slacks [get_full_name $endpoint] [slacks $endpoint]
  }
  set base_worst [worst_slacks]
  set electrical_before [electrical_violators]
  set cells_before [placement]
  set m1_before [m1_shapes]
  set wiring_faults_before [check_wiring]
  global_route -start_incremental
}

# Routes the touched nets, reports the change, stops where it misses a
# limit and saves it otherwise.
proc finish_change {endpoints fanout_checks} {
  global results reports design filler_cells gate_limit cells_before wiring_faults_before m1_before electrical_before
  set violations [route_touched $reports]
  set wiring_faults_after [check_wiring]
  set cell_changes [cell_changes $cells_before [placement]]
  lassign [m1_changes $m1_before [m1_shapes]] m1_changed m1_outside

  # Extraction drops the router's patches from the database in memory, so
  # the database, DEF and netlist are written first and removed again if
  # the change misses a limit.
  set outputs [list $results/$design.odb $results/$design.def $results/$design.v]
  write_db $results/$design.odb
  write_def $results/$design.def
  write_verilog -remove_cells $filler_cells $results/$design.v

  extract $results/$design.spef
  set electrical_new {}
  foreach pin [electrical_violators] {
    if {$pin ni $electrical_before} {
      lappend electrical_new $pin
    }
  }
  report_checks -scenes func_slow -path_delay max -to $endpoints -group_path_count [llength $endpoints] \
    -endpoint_path_count 1 -format full -digits 1 > $reports/touched_setup.rpt
  report_checks -scenes func_fast -path_delay min -to $endpoints -group_path_count [llength $endpoints] \
    -endpoint_path_count 1 -format full -digits 1 > $reports/touched_hold.rpt
  report_change $reports/eco.rpt $gate_limit $endpoints $fanout_checks \
    [list "router DRC violations" $violations \
      "wiring faults (opens, dead ends, loops)" "$wiring_faults_before before, $wiring_faults_after after" \
      "cells moved, added or removed" $cell_changes \
      "V1 pads and M1 wire added or removed" $m1_changed \
      "of them outside their pins" [llength $m1_outside] \
      "pins over the slew or load limit, base" [llength $electrical_before] \
      "pins newly over the slew or load limit" [llength $electrical_new]] \
    $m1_outside $electrical_new

  if {[llength $::gates] > $gate_limit || $violations > 0 || $wiring_faults_after > $wiring_faults_before
      || $cell_changes > 0 || [llength $m1_outside] > 0 || [llength $electrical_new] > 0} {
    file delete {*}$outputs
    error "the change misses a limit, see $reports/eco.rpt"
  }
}
