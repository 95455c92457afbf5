set_thread_count $::env(VIEWS_THREADS)
suppress_message STA 1212

# The kit's fast and slow views of the XOR cells disagree on their arcs
suppress_message STA 1111

set level $::env(VIEWS_LEVEL)
set views $::env(VIEWS_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Standard cells at each corner that the run names, and at the top the tile's own views
define_corners {*}$corners
foreach corner $corners {
  foreach vt {L R SL} {
    foreach family [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                         OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                         SEQ_${vt}VT_SS_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list _SS_ _${corner}_] $family]
    }
  }
  if {$level eq "rs_cluster"} {
    read_liberty -corner $corner $::env(VIEWS_DIR)/rs_tile/rs_tile_$corner.lib
  }
}

read_db $::env(VIEWS_DB)

# Parasitics of one corner, which must be read whole
proc read_corner_spef {corner} {
  utl::teeStringBegin
  read_spef -corner $corner $::views/${::level}_$corner.spef
  if {[regexp {WARNING STA-\d+} [utl::teeStringEnd]]} {
    error "OpenSTA did not read all of ${::level}_$corner.spef"
  }
}
