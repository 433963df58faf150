# SCAN FLOP SWAP
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([123])(_ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend unswapped "$name $master"
    }
    continue
  }

  # The first synchronizer stage keeps its plain flop: it never joins a chain,
  # and a scan mux there would only load the metastable node.
  if {[string match *sync_stage1* $name]} {
    lappend unswapped "$name $master"
    continue
  }

  # The scan twin has extra pins, so the instance is rebuilt under its own name.
  set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}${suffix}] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $reports/scan_swap.rpt w]
puts $report "swapped to scan flops: $swapped"
puts $report "flops left as they are: [llength $unswapped]"
foreach line [lsort $unswapped] {
  puts $report "  $line"
}
close $report
puts "scan swap: $swapped swapped, [llength $unswapped] left"
