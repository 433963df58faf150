set flow_dir [file dirname [info script]]
source $flow_dir/stage.tcl

# DESIGN
read_db $::env(INPUT_DB)
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set core_port_net [[$block findBTerm clk_core] getNet]

# PORT BUFFERS
# Every port that meets a gate of more than one input, or a register,
# gets a buffer of its own beside the pin, so that its load and drive are
# those of one cell. The buffers are kept through every repair. The clock
# ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set inputs 0
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
    if {$inputs != 1} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name port_buffer_[regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } elseif {[$net getName] eq [$bterm getName]} {
    # An output whose net bears the port's name keeps that net on the port's
    # side, since a DEF reader takes a net of a port's name for the port.
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
set_dont_touch [get_cells -quiet port_buffer_*]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own with an
# arbitrary lead. They leave the clock here and get a branch of their own
# once the register trees stand.
set macro_clock_pins {}
foreach iterm [$core_port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# REGISTER TREES
# The bounds on skew and slew are options of the layout tool's own and come
# with it from tools/.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$::env(CTS_OPTIONS)

# MACRO BRANCH
# Each buffer stands at the centre of the pins it drives, so a leaf lands
# in the channel beside the clock pins of its macro. A net never takes the
# name of an instance, since a SPEF name map would then lose its wire.
proc branch_buffer {name loads} {
  global db block macro_branch_buffer
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set count [llength $loads]
  set inst [odb::dbInst_create $block [$db findMaster $macro_branch_buffer] $name]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return [$inst findITerm A]
}

# Every macro gets a leaf, since its two clock pins load 50 fF. Leaves join
# by column of the floorplan and columns by band, so every macro is three
# buffers from the port.
set core_box [$block getCoreArea]
set pair_pitch [expr {[$core_box dx] / 6.0}]
set macros {}
foreach iterm $macro_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}

set columns {}
set index 0
dict for {name pins} $macros {
  set box [[$block findInst $name] getBBox]
  set column [expr {int(([$box xCenter] - [$core_box xMin]) / $pair_pitch)}]
  set band [expr {[$box yCenter] > [$core_box yCenter] ? "north" : "south"}]
  dict lappend columns [list $band $column] [branch_buffer macro_clock_leaf_${band}_$index $pins]
  incr index
}

set bands {}
dict for {key leaves} $columns {
  lassign $key band column
  dict lappend bands $band [branch_buffer macro_clock_column_${band}_$column $leaves]
}

# The band buffers hang on the port net itself: a root buffer of their own
# would cost the branch a stage, which the registers would have to make up
# with delay that every port path pays for in derate.
dict for {band inputs} $bands {
  [branch_buffer macro_clock_band_$band $inputs] connect $core_port_net
}

# BALANCE OF THE BANDS
# The south band lies far nearer the port than the north band, so its
# macros would lead by some 40 ps more. Delay buffers in front of a band
# buffer bring every band to within the tolerance of the least lead.
set ::clock_tree_built 1
detailed_placement
estimate_parasitics -placement
set band_leads {}
foreach band [dict keys $bands] {
  dict set band_leads $band [lindex [macro_leads func_fast macro_clock_leaf_${band}_*] 0]
}
set least_lead [tcl::mathfunc::min {*}[dict values $band_leads]]
dict for {band lead} $band_leads {
  set stages 0
  while {$lead - $least_lead > $band_lead_tolerance && $stages < 4} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins macro_clock_band_$band/A] \
      -buffer_name macro_clock_delay_$band -net_name macro_clock_delay_${band}_net
    incr stages
    estimate_parasitics -placement
    set lead [lindex [macro_leads func_fast macro_clock_leaf_${band}_*] 0]
  }
}
set_dont_touch [get_cells macro_clock_*]
set_dont_touch [get_nets macro_clock_*]
detailed_placement

# LEAD AT FF
# The branch is fixed, so the lead is set on the register side: delay
# buffers go between the clock port and the root of the register tree until
# the earliest macro leads the mean register arrival by the set amount at
# FF. Register paths share that delay and keep their slack, but port paths
# pay the derate on it.
estimate_parasitics -placement
set delay_stages 0
while {[lindex [macro_leads func_fast] 0] < $macro_lead_fast && $delay_stages < 8} {
  set register_root {}
  foreach iterm [$core_port_net getITerms] {
    if {![string match macro_clock_* [[$iterm getInst] getName]]} {
      lappend register_root [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $register_root \
    -buffer_name clock_delay_$delay_stages -net_name clock_delay_net_$delay_stages
  incr delay_stages
  estimate_parasitics -placement
}
set_dont_touch [get_cells clock_delay_*]
set_dont_touch [get_nets clock_delay_*]
detailed_placement

# LATE CLOCK GATES
# A gate high in the tree whose enable comes from a port takes its clock
# through delay buffers of its own (gate_clock_delays: gate and stages), so
# that the enable has that much longer and the gate's registers move that
# much later, still near the mean arrival.
set gate_index 0
foreach {gate stages} $gate_clock_delays {
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $gate/CLK] \
      -buffer_name gate_clock_delay_${gate_index}_$stage -net_name gate_clock_delay_net_${gate_index}_$stage
  }
  incr gate_index
}
if {$gate_index > 0} {
  set_dont_touch [get_cells gate_clock_delay_*]
  set_dont_touch [get_nets gate_clock_delay_*]
  detailed_placement
}

# SCAN CHAINS BY CLOCK LEAF
if {$restitch_by_leaf} {
  source $flow_dir/scan_restitch.tcl
}

# SCAN ENABLE TREE
# scan_en is a constant in both modes, so the timer gives its nets no slew
# and every repair passes them by. Its tree is repaired here with the
# constant lifted, and the constraints read next set it again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin

# PORT BUDGETS FROM THE BUILT TREE
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_reports $reports

set hold_buffers 0
set macro_hold_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} {
    continue
  }
  incr hold_buffers
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_hold_buffers
      break
    }
  }
}

# Spare flops must clock on free-running leaves, so a later change can use
# them whatever the gates do.
set gated_spares {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {![string match spare_* [$inst getName]] || $clock eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gated_spares [$inst getName]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

set summary [open $reports/cts.rpt w]
puts $summary "delay stages ahead of the register tree  $delay_stages"
puts $summary "hold buffers                             $hold_buffers"
puts $summary "hold buffers on macro inputs             $macro_hold_buffers"
puts $summary "spare flops behind a clock gate          [llength $gated_spares] [join $gated_spares]"
close $summary

# SAVE
write_db $results/$design.odb
write_def $results/$design.def
