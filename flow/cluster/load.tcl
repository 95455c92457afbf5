set_thread_count 4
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
read_liberty -corner SS $::env(CLUSTER_TILE_LIB)
read_liberty -corner FF $::env(CLUSTER_TILE_LIB_FF)

# ROUTING LAYERS
# Signals up to M7, M8 and M9 carry only power. The tile keeps M1 to M6 and leaves a third of
# its M6 to the top's trunks.
set signal_layers M2-M7
set clock_layers M4-M7

proc load_stage {odb {mode func}} {
  read_db $odb
  read_sdc constraints/rs_cluster_$mode.sdc
  read_sdc constraints/rs_cluster_scan.sdc
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  # The tile's Liberty gives its input pins no slew limit, so without a limit on the design the
  # repairs left the nets into the tiles' dispatch value pins with up to 1.09 ns of transition at SS
  # on the routed top of run C35, which flat timing then read as a 90.6 ps setup miss inside tile 0.
  # The kit's own limit, 320 ps, now holds at every pin, the tiles' inputs among them.
  set_max_transition 320 [current_design]
}
