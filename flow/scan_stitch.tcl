# CHAIN MEMBERS
set members(clk_core) {}
set members(clk_ring) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists members($domain)]} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  lassign [$inst getLocation] x y
  lappend members($domain) [list $inst $x $y]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_chain]
    $bterm connect $net
  }
  return $net
}

proc release_output {name} {
  # Free a scan output from the constant that held it before stitching,
  # removing the buffers that carried nothing else.
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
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
    set input NULL
    if {$driver ne "NULL"} {
      if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        return
      }
      set input [$driver findITerm A]
      set input [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

proc stitch {chain flops} {
  global block
  # A chain must not end on a flop that already drives a port, so the last
  # such flop trades places with the nearest one that does not.
  for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
    set net [[[lindex $flops $k 0] findITerm QN] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      break
    }
  }
  set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_out]
      $output connect $previous
    }
  }
  release_output "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  return $flops
}

proc chain_order {flops} {
  # Out along the upper half and back along the lower one, so that both
  # ends lie at the west edge where the chain's ports are.
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -index 1 -decreasing [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $flops $half end]]
  return [concat $upper $lower]
}

# CORE CHAINS
# Equal shares of the core flops, cut in bands from south to north, so
# chain 0 lies near its ports at the bottom of the west edge.
set core_flops [lsort -integer -index 2 $members(clk_core)]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set chains($chain) [stitch $chain [chain_order [lrange $core_flops $first $last]]]
}

# RING CHAIN
set chains($ring_chain) [stitch $ring_chain [chain_order $members(clk_ring)]]

# CHAIN REPORT
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %12s  %s" chain clock flops "wire (um)" "first / last"]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set length 0
  set previous [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set previous [list [$previous xCenter] [$previous yCenter]]
  foreach flop $chains($chain) {
    set here [lrange $flop 1 2]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  set clock [expr {$chain == $ring_chain ? "clk_ring" : "clk_core"}]
  puts $report [format "%-6d %-9s %7d %12.0f  %s / %s" $chain $clock [llength $chains($chain)] \
    [expr {$length / double($dbu)}] [[lindex $chains($chain) 0 0] getName] [[lindex $chains($chain) end 0] getName]]
}
puts $report "\nEvery SDFH flop shifts out its inverted state (QN only), so a chain"
puts $report "inverts the data once per flop."
close $report
