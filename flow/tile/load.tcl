set_thread_count 6
suppress_message STA 1212

# The kit's fast and slow views of the XOR cells disagree on their arcs
suppress_message STA 1111

# LIBRARIES
# Slow corner for setup and repair, fast corner for hold
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners SS FF
foreach vt {L R SL} {
  foreach family [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                       OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty -corner SS $platform/lib/NLDM/asap7sc7p5t_$family
    read_liberty -corner FF $platform/lib/NLDM/asap7sc7p5t_[string map {_SS_ _FF_} $family]
  }
}

proc load_stage {odb {mode func}} {
  read_db $odb
  read_sdc constraints/rs_tile_$mode.sdc
  read_sdc constraints/rs_tile_scan.sdc
  source $::platform/setRC.tcl

  # M6 is the tile's top layer, and the top keeps a third of its tracks. The floorplan stage
  # reads the netlist before any track exists, and sets the layers itself once it has made them.
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M6 -clock M4-M6
  }
}
