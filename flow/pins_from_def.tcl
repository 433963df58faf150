# FROZEN PINS
# Every signal pin takes the layer, shape and position that it has in the
# given DEF, and is fixed there, so the placer and later stages leave it.
set tech [$db getTech]
set channel [open $::env(PIN_DEF)]
set text [read $channel]
close $channel
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_section]} {
  error "no PINS section in $::env(PIN_DEF)"
}

set placed_pins 0
foreach entry [split $pin_section ";"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer_name x1 y1 x2 y2] ||
      ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> x y]} {
    error "pin $name in $::env(PIN_DEF) has no single layer shape placed north"
  }
  set bterm [$block findBTerm [string map {\\ {}} $name]]
  if {$bterm eq "NULL"} {
    error "pin $name of $::env(PIN_DEF) is not a port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] \
    [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  incr placed_pins
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed_pins != $signal_ports} {
  error "$::env(PIN_DEF) places $placed_pins pins of $signal_ports signal ports"
}
