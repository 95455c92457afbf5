set_thread_count 6
suppress_message STA 1212
set corner $::env(TILE_CORNER)

# LIBRARIES
# One corner in the session. With both loaded, the fast view took the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach family [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                       OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list _SS_ _${corner}_] $family]
  }
}

# DESIGN
# The views are written without port drivers, which write_timing_model would count into every arc.
read_db $::env(TILE_ABSTRACT_DB)
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm clk_a] getNet] getWire] ne "NULL"}]
set tree_built [expr {[$block findInst clkbuf_0_clk_a] ne "NULL"}]
set ::timing_view 1
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc constraints/rs_tile_func.sdc
read_sdc constraints/rs_tile_scan.sdc
source $platform/setRC.tcl
if {$routed} {
  # OpenSTA times the extraction only once it reads it back. Without that, the views of runs T10
  # and T11 timed the routed tile on wires of no load: 515 ps to grant_tag[2] where the extraction
  # gives 626 ps.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(TILE_BUILD)/reports/abstract_$corner.spef
  utl::teeStringBegin
  read_spef $::env(TILE_BUILD)/reports/abstract_$corner.spef
  if {[regexp {WARNING STA-\d+} [utl::teeStringEnd]]} {
    error "OpenSTA did not read all of the tile's extraction"
  }
} elseif {[[lindex [$block getInsts] 0] isPlaced]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name rs_tile_$corner -cell_name rs_tile \
  $::env(TILE_BUILD)/abstract/rs_tile_$corner.lib

# INSERTION DELAY
# Mean arrival at the flops behind each clock pin, which the cluster's tree adds to its own
source flow/tile/clock_port.tcl
set arrivals [dict create clk_a {} clk_b {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set side [expr {$corner eq "FF" ? "min" : "max"}]
  dict lappend arrivals $port [get_property [get_pins [$inst getName]/CLK] arrival_${side}_rise]
}
set tree [open $::env(TILE_BUILD)/abstract/rs_tile_tree_$corner.txt w]
foreach port {clk_a clk_b} {
  set values [dict get $arrivals $port]
  if {![llength $values]} {
    error "No flops behind $port"
  }
  puts $tree [format "%s %s: %d flops, insertion delay mean %.1f ps" $corner $port [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
close $tree

# CHECKS
# The model's setup and hold arcs get the derate that write_timing_model leaves out of them
# (flow/common/model_checks.tcl). Last, since it changes the session's constraints.
source flow/common/model_checks.tcl
model_apply_offsets $::env(TILE_BUILD)/abstract/rs_tile_$corner.lib [model_check_offsets]
