# CHAINS BY CLOCK LEAF
# Each chain keeps its flops, its ports and its first and last flop. The
# flops between them are grouped by the clock net at their pins, the groups
# in the order in which the placed chain first meets them, and each group
# keeps its placed order. A scan hop from one leaf to another then comes
# once for each leaf, and so does the hold repair that such a hop needs.
# The next flop of a chain, from the net that leaves the flop before it,
# through any buffers or inverter pairs that repair put in front of its
# scan input
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc chain_flops {chain} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set flop [next_flop $net]] ne "NULL"} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Buffers and inverters left with no load once their scan input has moved
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc leaf_order {flops} {
  set groups {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ordered [list [lindex $flops 0]]
  dict for {leaf members} $groups {
    lappend ordered {*}$members
  }
  lappend ordered [lindex $flops end]
  return $ordered
}

set leaf_hops_before 0
set leaf_hops_after 0
set restitched_flops 0
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set flops [chain_flops $chain]
  if {[llength $flops] < 3} {
    error "scan chain $chain has [llength $flops] flops"
  }
  set ordered [leaf_order $flops]
  foreach {list counter} [list $flops leaf_hops_before $ordered leaf_hops_after] {
    for {set k 1} {$k < [llength $list]} {incr k} {
      if {[[[[lindex $list $k] findITerm CLK] getNet] getName] ne
          [[[[lindex $list [expr {$k - 1}]] findITerm CLK] getNet] getName]} {
        incr $counter
      }
    }
  }

  # Each scan input but the first is joined to the output of the flop
  # before it, whose net also carries the flop's function. The first keeps
  # its port and any buffer on the way.
  set previous [[[lindex $ordered 0] findITerm QN] getNet]
  foreach flop [lrange $ordered 1 end] {
    set scan_input [$flop findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    remove_unloaded $old_net
    set previous [[$flop findITerm QN] getNet]
  }
  incr restitched_flops [llength $ordered]
}

set report [open $reports/scan_restitch.rpt w]
puts $report "flops on the chains            $restitched_flops"
puts $report "hops between clock nets before $leaf_hops_before"
puts $report "hops between clock nets after  $leaf_hops_after"
close $report
