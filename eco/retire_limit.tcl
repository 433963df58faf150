set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/spares.tcl

# Net of a port, after its input buffer where it has one.
proc port_buffer_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [master_of [$iterm getInst]]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  return $net
}

# Net on a pin of a cell whose master must match, to catch a netlist that
# differs from the one the change was written for.
proc cell_pin_net {inst pattern pin} {
  if {![string match $pattern [master_of $inst]]} {
    error "[$inst getName] is [master_of $inst], expected $pattern"
  }
  return [pin_net $inst $pin]
}

proc inverter_of {output input} {
  set inst [driver $output]
  return [expr {[string match INV* [master_of $inst]] && [pin_net $inst A] eq $input}]
}

# EXISTING NETS
# CONTROL bit 3:0 load: hold and load selects of the enable register's
# input multiplexer, so the new bit loads on exactly the same writes. The
# selects are told apart by the data they pass, ring_in_data[0] or the
# register's own value. Outside the enable of its clock gate the hold
# select is high, so it also serves a flop on the free-running clock.
set enable_flop [register "u_ring.control_enable\[0\]"]
set enable_mux [driver [pin_net $enable_flop D]]
set enable_data [port_buffer_net {ring_in_data[0]}]
set enable_value [pin_net $enable_flop QN]
set write_load ""
set write_hold ""
foreach {select value} {A1 A2 A2 A1 B1 B2 B2 B1} {
  set value_net [cell_pin_net $enable_mux AO221* $value]
  if {$value_net eq $enable_data} {
    set write_load [pin_net $enable_mux $select]
  } elseif {[inverter_of $value_net $enable_value]} {
    set write_hold [pin_net $enable_mux $select]
  }
}
if {$write_load eq "" || $write_hold eq ""} {
  error "no load and hold select found on the input of CONTROL bit 0"
}
if {![inverter_of $write_load $write_hold] && ![inverter_of $write_hold $write_load]} {
  error "the load select of CONTROL is not the inverse of its hold select"
}
set ring_clear [pin_net [register u_rst_ring.pipe_stage2] QN]
set data_bit [port_buffer_net {ring_in_data[4]}]

# Configuration crossing: the hold register's load, and the selects of the
# enable capture of thread 0. That flop loads keep & (q & ~core_clear) |
# ~keep & hold, where keep is low only on a capture outside reset.
set cfg_load [pin_net [instance u_ring.u_cfg_hold_gate.u_icg] ENA]
set cfg_flop [register "u_ring.cfg_enable\[0\]"]
set cfg_mux [driver [pin_net $cfg_flop D]]
set hold_bit [pin_net [register "u_ring.cfg_hold\[0\]"] QN]
set keep [cell_pin_net $cfg_mux AO21* A1]
set load_term [driver [cell_pin_net $cfg_mux AO21* B]]
set stay_term [driver [cell_pin_net $cfg_mux AO21* A2]]
if {![string match NOR2* [master_of $load_term]] || [lsort [list [pin_net $load_term A] [pin_net $load_term B]]] ne [lsort [list $hold_bit $keep]]} {
  error "the capture of cfg_enable\[0\] has an unexpected form"
}
set stay_inputs [list [cell_pin_net $stay_term NOR2* A] [cell_pin_net $stay_term NOR2* B]]
set core_clear [lsearch -inline -not -exact $stay_inputs [pin_net $cfg_flop QN]]
if {[llength $core_clear] != 1 || [pin_net $cfg_flop QN] ni $stay_inputs} {
  error "the hold term of cfg_enable\[0\] has an unexpected form"
}

# Read path of ring_out_data[4]: the answer select and the address decode.
set out_flop [register "u_ring.ring_out_data\[4\]"]
set out_mux [driver [pin_net $out_flop D]]
set answer_n [cell_pin_net $out_mux AO32* A1]
set address_other ""
foreach iterm [[port_buffer_net {ring_in_addr[3]}] getITerms] {
  set inst [$iterm getInst]
  if {[string match OR3* [master_of $inst]] && [port_buffer_net {ring_in_addr[2]}] in [list [pin_net $inst A] [pin_net $inst B] [pin_net $inst C]]} {
    set address_other [pin_net $inst Y]
  }
}
if {$address_other eq ""} {
  error "no decode of a CONTROL address found"
}

set pick_flop [register u_retire.pick1_valid_q]
set pick_valid [pin_net $pick_flop D]

# BASE TIMING
start_change [lmap inst [list $pick_flop $out_flop] {get_pins "[$inst getName]/D"}]

# RETIRE LIMIT
# The bit takes three spare flops: CONTROL bit 4, its holding copy, both on
# the ring clock, and the copy in force on the core clock. The core copy
# captures only the holding copy, which is stable while the request is
# high. Capturing CONTROL bit 4 itself would let a ring write land inside
# the capture window, since writes do not wait for the transfer.
# The load select comes from an INVxp33 that four mux pins already load, so
# the new bit takes its own copy from the hold select.
set limit_flop [flop clk_ring $enable_flop u_ring.control_retire_one_n]
set limit_n [pin_net $limit_flop QN]
set limit_load [gate INVx2 eco_retire_write_load [list A $write_hold]]
set keep_limit [gate NOR2x1 eco_retire_keep [list A $limit_load B $limit_n]]
set next_limit_n [gate AOI21x1 eco_retire_next_n [list A1 $limit_load A2 $data_bit B $keep_limit]]
redirect $limit_flop [gate NOR2x1 eco_retire_control_d [list A $ring_clear B $next_limit_n]]

set hold_flop [flop clk_ring [driver $cfg_load] u_ring.cfg_hold_retire_one_n]
set hold_n [pin_net $hold_flop QN]
set cfg_load_n [gate INVx2 eco_retire_load_n [list A $cfg_load]]
redirect $hold_flop [gate AOI22x1 eco_retire_hold_d [list A1 $cfg_load A2 $limit_n B1 $cfg_load_n B2 $hold_n]]

set core_flop [flop clk_core $cfg_flop u_ring.cfg_retire_one_n]
set retire_one_n [pin_net $core_flop QN]
set capture_stay [gate NOR2x1 eco_retire_capture_stay [list A $retire_one_n B $core_clear]]
set capture_load [gate NOR2x1 eco_retire_capture_load [list A $hold_n B $keep]]
redirect $core_flop [gate AO22x1 eco_retire_capture_d [list A1 $keep A2 $capture_stay B1 $capture_load B2 $capture_load]]

# The second pick loses its valid bit on the input of its register, so the
# gate stays out of the head advance loop. The core copy sits by the ring,
# across the die from the pick, and its SDFHx1 output is too weak for that
# wire, so an OA22x2 beside it drives the pick.
set retire_one_pick_n [gate OA22x2 eco_retire_one_pick_n [list A1 $retire_one_n B1 $retire_one_n] $core_flop]
redirect $pick_flop [gate OA22x2 eco_retire_pick1_valid_d [list A1 $pick_valid B1 $retire_one_pick_n] $pick_flop]

# CONTROL bit 4 reads back.
set answer_bit [gate NOR3x1 eco_retire_answer [list A $answer_n B $address_other C $limit_n]]
redirect $out_flop [gate OA22x2 eco_retire_out4_d [list A1 [pin_net $out_flop D] A2 $answer_bit B1 [pin_net $out_flop D] B2 $answer_bit] $out_flop]

set endpoints {}
foreach inst [list $limit_flop $hold_flop $core_flop $pick_flop $out_flop] {
  lappend endpoints [get_pins "[$inst getName]/D"]
}
# The limit reaches the head advance loop only through pick1_valid_q.
set fanout_checks [list "loads of the pick1 gate" [pin_net $pick_flop D] \
  "loads of the limit in force" $retire_one_n \
  "loads of its copy for the pick" $retire_one_pick_n]

# ROUTING, SAVE AND REPORT
finish_change $endpoints $fanout_checks
