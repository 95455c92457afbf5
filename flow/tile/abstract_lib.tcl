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
read_db $::env(TILE_BUILD)/$::env(TILE_ABSTRACT_FROM).odb
set ::timing_view 1
read_sdc constraints/rs_tile_func.sdc
read_sdc constraints/rs_tile_scan.sdc
source $platform/setRC.tcl
if {[[lindex [[ord::get_db_block] getInsts] 0] isPlaced]} {
  estimate_parasitics -placement
}

write_timing_model -library_name rs_tile_$corner -cell_name rs_tile \
  $::env(TILE_BUILD)/abstract/rs_tile_$corner.lib
