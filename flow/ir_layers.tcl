# Where the static drop of one supply net accrues, layer group by layer group.
# The grid is solved once as drawn and once more for each group with that
# group's resistance set to almost nothing; the fall in the worst drop is the
# group's share. This is a design aid for the grid and judges nothing.
#
# Environment: IR_DEF, IR_LEFS, IR_NET, IR_POWER (instances.tsv of a power
# run), IR_SOURCES (lines "layer x y" in um), IR_GROUP (a group name below or
# "none"), IR_OUT (result file), IR_MACRO_WATTS (each macro's power on top of
# its view, 2.5 mW unless given). With IR_GRID, a grid script, the session
# only replaces the drawn grid and writes the DEF to IR_OUT.def, so that a
# change of the grid can be judged on the placed cells before the flow runs
# again, with feed points taken from the new straps.

# KIT RESISTANCES
# Ohms a square for wires and ohms a cut for vias, as in the kit's extraction
# rules. The technology LEF carries none.
set resistances {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
set groups {
  rails {M1 V1 M2}
  rail_stacks {V2 M3 V3}
  m4 {M4 V4}
  m5 {M5}
  strap_stacks {V5 M6 V6 M7 V7}
  m8_m9 {M8 V8 M9}
}
set supply 0.7
set macro_watts 0.0025
if {[info exists env(IR_MACRO_WATTS)]} { set macro_watts $env(IR_MACRO_WATTS) }

foreach lef $env(IR_LEFS) { read_lef $lef }
read_def $env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists env(IR_GRID)]} {
  source [file dirname [info script]]/settings.tcl
  pdngen -ripup
  source $env(IR_GRID)
  write_def $env(IR_OUT).def
  exit
}

set shorted {}
if {$env(IR_GROUP) ne "none"} { set shorted [dict get $groups $env(IR_GROUP)] }
dict for {layer ohms} $resistances {
  if {$layer in $shorted} { set ohms 1e-6 }
  [$tech findLayer $layer] setResistance $ohms
}

# SUPPLY VOLTAGES
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# INSTANCE POWER
# Each macro draws the specification's power on top of its own view.
set by_name {}
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set powered 0
set power [open $env(IR_POWER)]
gets $power
while {[gets $power line] >= 0} {
  lassign [split $line \t] name cell - - - watts
  if {![dict exists $by_name $name]} continue
  set inst [dict get $by_name $name]
  if {[[$inst getMaster] isBlock]} { set watts [expr {$watts + $macro_watts}] }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr powered
  }
}
close $power
if {$powered == 0} { error "no instance of the design has power in $env(IR_POWER)" }

# FEED POINTS
# The net's pins become plain straps, and one new pin holds a 1.6 um square
# at every feed point, so the solver feeds the net only there.
set net [$block findNet $env(IR_NET)]
set straps [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set units [$block getDbUnitsPerMicron]
set half [expr {round(0.8 * $units)}]
set term [lindex [$net getBTerms] 0]
set feed [odb::dbBPin_create $term]
set sources [open $env(IR_SOURCES)]
while {[gets $sources line] >= 0} {
  lassign $line layer x y
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  odb::dbBox_create $feed [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
close $sources
$feed setPlacementStatus FIRM

analyze_power_grid -net $env(IR_NET) -voltage_file $env(IR_OUT).voltage.csv
