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
# The grant trunks' buffers (flow/cluster/grant.tcl) are held from the top's earlier repairs, which
# saw the grant pins' arrival only from the tile's early views. Here, on the routed wires and the
# tile's final views with their derate, they may take a faster threshold like any cell on a failing
# path: a swap keeps the trunk as built. On C48 the derate's 20 to 24 ps on the wake_tag setup arcs
# left the grant-to-wake hop from tile 7 to tile 0 at -18.3 ps in sign-off, its trunk in LVT.
set grant_cells [get_cells grant_*]
if {![llength $grant_cells]} {
  error "No grant trunk buffers (grant_*) in the database"
}
unset_dont_touch $grant_cells
# The cells that the repair stage slowed for hold keep their threshold
set block [ord::get_db_block]
set kept [keep_hold_swaps]
# As in the repair stage: the global router's callbacks follow every change and crash (signal 11
# in a first run of this session) unless its incremental mode is open. It is not closed, since
# closing it drops the wires of the nets on swapped cells; the database is written with every
# wire as read.
# Every wire is recorded first and written back after the repair (record_wires says why).
lassign [record_wires] wires guides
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
set grant_swaps [llength [lsearch -all [lmap cell $grant_cells {string match *_ASAP7_75t_SL [get_property $cell ref_name]}] 1]]
slow_figures "after $swaps threshold swaps ([llength $kept] cells slowed for hold kept; $grant_swaps of [llength $grant_cells] grant trunk buffers in SLVT)"
set_dont_touch $grant_cells
unset_dont_touch [get_cells hold*]
release_hold_swaps $kept
set restored [restore_wires $wires $guides "the setup repair at the slow corner"]
set file [open $reports/eco.txt a]
puts $file "Wires written back after the setup repair at the slow corner: $restored"
close $file

# SETUP SLACK AT SS FOR THE ONE-CORNER HOLD SESSIONS
# The worst setup slack at SS on each cell output, after this session's swaps, which the later
# hold sessions (eco_hold.tcl) read, since they load another corner alone.
set file [open $build/eco_setup_ss.txt w]
puts $file "# Setup slack at SS (ps) on each cell output pin, written by flow/cluster/eco_slow.tcl"
set written 0
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} continue
  puts $file "[get_full_name $pin] $slack"
  incr written
}
close $file
if {!$written} {
  error "No setup slack at SS on any cell output"
}
write_db $build/eco_repair.odb
