# MACRO LEAD
# The lead of a macro clock pin is the mean arrival at the registers less
# its own arrival, both taken midway between early and late, as the port
# budgets take the mean. Returns the least and the greatest lead in ps.
proc macro_leads {scene {leaves macro_clock_leaf_*}} {
  set mean [mean_clock_arrival clk_core $scene]
  set leads {}
  foreach pin [get_pins -of_objects [get_nets $leaves] -filter "direction == input"] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    lappend leads [expr {$mean - ($early + $late) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# REGISTER ARRIVALS
# Distance of each register clock pin from the mean arrival of its clock,
# midway between early and late. Returns the least and the greatest
# distance with their pins.
proc arrival_spread {scene clock_pins} {
  set means [dict create clk_core [mean_clock_arrival clk_core $scene] clk_ring [mean_clock_arrival clk_ring $scene]]
  set least {inf ""}
  set greatest {-inf ""}
  foreach pin $clock_pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\((clk_core|clk_ring) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      continue
    }
    set distance [expr {($early + $late) / 2 - [dict get $means $clock]}]
    if {$distance < [lindex $least 0]} {
      set least [list $distance [get_full_name $pin]]
    }
    if {$distance > [lindex $greatest 0]} {
      set greatest [list $distance [get_full_name $pin]]
    }
  }
  return [concat $least $greatest]
}

# Registers on port paths, which must sit near the mean arrival of their
# clock because the port budgets count from it.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match rst_* [get_name $port]]} {
      lappend inputs $port
    }
  }
  set clock_pins {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

# STAGE REPORTS
# Timing of every scene, the clock trees, limits and area, in the same
# files at every stage after placement.
proc stage_reports {reports} {
  report_worst_slack -max -digits 1 > $reports/setup.rpt
  report_tns -max -digits 1 >> $reports/setup.rpt
  report_worst_slack -min -digits 1 > $reports/hold.rpt
  report_tns -min -digits 1 >> $reports/hold.rpt

  set table [open $reports/timing.rpt w]
  puts $table [format "%-14s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $table [format "%-14s %10.1f %12.1f %10.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  puts $table "\nps, with 5% derates on cells and wires and 10% on the macros"
  close $table

  foreach {scene delay} {func_slow max func_fast min shift_fast min} {
    report_checks -scenes $scene -path_delay $delay -group_path_count 10 -format end \
      > $reports/paths_${scene}_$delay.rpt
    report_checks -scenes $scene -path_delay $delay -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/paths_${scene}_$delay.rpt
  }

  # CLOCKS
  set clocks [open $reports/clocks.rpt w]
  foreach scene {func_slow func_fast func_typical} {
    puts $clocks "== $scene"
    with_output_to_variable latency [list report_clock_latency -scenes $scene -digits 1]
    with_output_to_variable skew [list report_clock_skew -scenes $scene -digits 1]
    puts $clocks $latency
    puts $clocks $skew
    puts $clocks [format "mean register arrival  clk_core %.1f  clk_ring %.1f" \
      [mean_clock_arrival clk_core $scene] [mean_clock_arrival clk_ring $scene]]
  }

  puts $clocks "\n== macro lead over the mean register arrival of clk_core (least, greatest)"
  foreach scene {func_fast func_slow} {
    foreach band {north south} {
      puts $clocks [format "%-10s %-6s %6.1f %6.1f" $scene $band {*}[macro_leads $scene macro_clock_leaf_${band}_*]]
    }
  }

  # The macros lead on purpose and the clock gates sit early in the tree,
  # so both stay out of the register figures.
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::macro_master} {
      lappend register_pins $pin
    }
  }
  set port_pins [port_register_clock_pins]
  puts $clocks "\n== registers from the mean arrival of their clock (least, greatest)"
  foreach scene {func_fast func_slow} {
    puts $clocks [format "%-10s all   %6.1f %-50s %6.1f %s" $scene {*}[arrival_spread $scene $register_pins]]
    puts $clocks [format "%-10s ports %6.1f %-50s %6.1f %s" $scene {*}[arrival_spread $scene $port_pins]]
  }
  puts $clocks "[llength $register_pins] registers, [llength $port_pins] of them on port paths"

  set worst_slew 0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_slews -scenes func_typical -digits 2 $pin]
    regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_early rise_late fall_early fall_late
    foreach slew [list $rise_late $fall_late] {
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $clocks [format "\n== largest slew at a register clock pin at TT: %.1f ps (%s)" $worst_slew $worst_pin]
  close $clocks

  # LIMITS AND AREA
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
  report_design_area > $reports/area.rpt
}
