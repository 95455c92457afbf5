source flow/tile/load.tcl
set ::clock_tree_built 1
set build $::env(TILE_BUILD)
load_stage $build/detail_route.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
set_thread_count 4
set block [ord::get_db_block]
set reports $build/reports

# ROUTED PARASITICS
# The first sign-off run of the routed tile (run T10) missed setup by 54 ps at the clock gates'
# enables behind the result-tag compare and by 36 ps at grant_tag. Repair works here on the
# extracted wires, which OpenSTA must read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
read_spef $build/eco_routed.spef
set_propagated_clock [all_clocks]
proc figures {label} {
  set file [open $::reports/eco.txt a]
  puts $file [format "%s: setup at SS worst %.1f ps, total %.1f ps; hold at FF worst %.1f ps; %d slew violations" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count]]
  close $file
}
file delete $reports/eco.txt
figures "before repair"

# THRESHOLD SWAPS ONLY
# A cell of another threshold has the same outline and pins, so the routed wires stay as they are.
# A first try that also resized and buffered, then routed the 1,310 changed nets again, left the
# router with a million violations at 60% of its first pass, and was stopped. Slew at the
# scan-enable pins needs buffers, and is left for a repair before routing.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
# The global router's callbacks follow every swap, and crash (signal 11 in addDirtyNet) unless
# its incremental mode is open; the detailed wires are not touched.
global_route -start_incremental -allow_congestion
repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
global_route -end_incremental -allow_congestion

set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "Repair added $name, which would need routing"
  }
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    error "Repair moved $name"
  }
  if {$master eq [$inst getMaster]} continue
  set old [$master getName]
  set new [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {} ] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]
      || [$master getWidth] != [[$inst getMaster] getWidth]} {
    error "Repair changed $name from $old to $new, which is more than a threshold swap"
  }
  incr swaps
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "Repair removed cells"
}
set summary [open $reports/eco.txt a]
puts $summary "Threshold swaps: $swaps"
close $summary
figures "after the swaps"
puts [exec cat $reports/eco.txt]

# The incremental router of this session drops the wires of every net on a swapped cell, so its
# database is not kept: the swaps are listed, and eco_apply.tcl makes them on the routed database.
set file [open $build/eco_swaps.txt w]
puts $file "# Threshold swaps of the repair stage, written by flow/tile/eco.tcl"
foreach inst [$block getInsts] {
  if {[lindex [dict get $before [$inst getName]] 0] ne [$inst getMaster]} {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file
