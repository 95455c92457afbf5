# SETUP AT THE SLOW CORNER ALONE
# Sign-off times each corner in a session of its own, and the port budgets' reference register is
# then the one nearest the mean clock arrival at that corner alone. With both corners loaded, as in
# every other session of this flow, the SDC picks a register that suits both, and on C33's final
# layout the port paths read 27 ps better than in sign-off (the reset synchronizer of tile 3 -10.8
# against -38.2 ps, lane 0's value register +9.8 against -17.7 ps; a session with the slow corner
# alone reads sign-off's figures). So the threshold swaps for setup are made once more here, in a
# session with the slow corner alone, on the repair stage's database and the routed extraction that
# the repair stage wrote before its changes (swaps change no wire). Hold is not timed here; the
# swaps only make cells faster on failing setup paths.
suppress_message STA 1212
suppress_message STA 1111
set_thread_count $::env(CLUSTER_ECO_THREADS)
set build $::env(CLUSTER_BUILD)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/cluster/eco_common.tcl
eco_load_corner SS $::env(CLUSTER_TILE_LIB) func
set_dont_touch [get_cells hold*]
# The cells that the repair stage slowed for hold keep their threshold
set block [ord::get_db_block]
set kept [keep_hold_swaps]
# As in the repair stage: the global router's callbacks follow every change and crash (signal 11
# in a first run of this session) unless its incremental mode is open. It is not closed, since
# closing it drops the wires of the nets on swapped cells; the database is written with every
# wire as read.
# The router's callbacks drop the wires of every net on a swapped cell (C34's first run of this
# session left the 21 nets of its 7 swaps without wires, which sign-off's parasitics and lvs
# found open), so every wire and its guides are recorded first and written back after the repair,
# as in the repair stage.
set wires [dict create]
set guides [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set wires [$net getName] [wire_ops $net]
  dict set guides [$net getName] [guide_records $net]
}
global_route -start_incremental -allow_congestion
est::set_parasitics_src placement
proc slow_figures {label} {
  set file [open $::reports/eco.txt a]
  puts $file [format "%s, slow corner alone: setup at SS worst %.1f ps, total %.1f ps" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max]]
  close $file
}
slow_figures "before its threshold swaps"
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
# Only threshold swaps: same outline, no cell added, removed or moved
set swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "The setup repair at the slow corner added $name"
  }
  set before [dict get $masters $name]
  if {$before ne [$inst getMaster]} {
    if {[regsub {_ASAP7_75t_(L|R|SL)$} [$before getName] {} ] ne [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
        || [$before getWidth] != [[$inst getMaster] getWidth]} {
      error "The setup repair at the slow corner changed $name from [$before getName] to [[$inst getMaster] getName]"
    }
    incr swaps
  }
}
if {[llength [[ord::get_db_block] getInsts]] != [dict size $masters]} {
  error "The setup repair at the slow corner changed the cell count"
}
slow_figures "after $swaps threshold swaps ([llength $kept] cells slowed for hold kept)"
unset_dont_touch [get_cells hold*]
release_hold_swaps $kept
set restored 0
dict for {name ops} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "The net $name is gone after the setup repair at the slow corner"
  }
  if {[$net getWire] eq "NULL" || [wire_ops $net] ne $ops} {
    write_wire $net $ops ROUTED
    restore_guides $net [dict get $guides $name]
    incr restored
  }
}
set file [open $reports/eco.txt a]
puts $file "Wires written back after the setup repair at the slow corner: $restored"
close $file
write_db $build/eco_repair.odb
