# EDGE REGIONS
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_width [expr {[$core_box dx] / double($dbu)}]
set die_width [expr {[$die_box dx] / double($dbu)}]
set pair_pitch [expr {$core_width / 6}]

set band_bottom [expr {[$core_box yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  if {[[$inst getMaster] isBlock] && $y > [$core_box yCenter] / double($dbu)} {
    set band_bottom [expr {min($band_bottom, $y)}]
  }
}

# PIN GROUPS
foreach group {north_data north_records south_read south_flush south_complete east} {
  set pins($group) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -regexp -- $name {
    {^(disp_(valid|thread|count|payload|ready|tag)|ret_(valid|thread|tag|payload|group|next))} {
      lappend pins(north_data) $name
    }
    {^(disp_(recovery|pc)|ret_(pc_|exc_)|rcv_)} { lappend pins(north_records) $name }
    {^pc_} { lappend pins(south_read) $name }
    {^(mp_|flush_)} { lappend pins(south_flush) $name }
    {^cmpl_} { lappend pins(south_complete) $name }
    {^ring_} { lappend pins(east) $name }
  }
}

# Payload ports run over the four payload columns, the PC and recovery
# records over the last two. The split leaves the denser record group
# about 60% of its track slots.
set north_split [expr {$core_left + 3.5 * $pair_pitch}]
set south_read_end [expr {$core_left + 2 * $pair_pitch}]
set south_flush_end [expr {$core_left + 3 * $pair_pitch}]
set east_top [expr {$band_bottom - $macro_halo}]

set_io_pin_constraint -region "top:0-$north_split" -pin_names $pins(north_data)
set_io_pin_constraint -region "top:$north_split-$die_width" -pin_names $pins(north_records)
set_io_pin_constraint -region "bottom:0-$south_read_end" -pin_names $pins(south_read)
set_io_pin_constraint -region "bottom:$south_read_end-$south_flush_end" -pin_names $pins(south_flush)
set_io_pin_constraint -region "bottom:$south_flush_end-$die_width" -pin_names $pins(south_complete)
set_io_pin_constraint -region "right:$core_bottom-$east_top" -pin_names $pins(east)

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks
