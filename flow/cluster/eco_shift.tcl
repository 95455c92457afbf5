# SHIFT-MODE HOLD AT THE FAST CORNER ALONE
# The repair stage's hold swaps are timed in func mode, where scan_en is held low and no scan hop
# is timed. In shift mode sign-off found hold misses on C35's final layout at FF (-21.3 ps, 5
# endpoints) and TT (-2.9 ps), all scan hops among the AHB registers (u_acknowledge_sync.q's QN to
# u_request_sync.q's SI). Here, in a session with the fast corner alone and the shift-mode
# constraints, as sign-off times them, each scan input that misses hold gets a hold buffer of its
# own on its branch of the net, beside the flop: the scan input is read only while scan_en is high,
# so the delay reaches no functional path. A buffer that is not enough is swapped for the next
# slower one (HB1 to HB4), and a second buffer follows in front of the first; up to four rounds.
# Shift-mode setup, 200 MHz against the phases' edges, has hundreds of picoseconds to spare
# (own flat timing on C34: +462.6 ps at SS).
set build $::env(CLUSTER_BUILD)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/cluster/eco_common.tcl
if {$::env(CLUSTER_ECO_SHIFT) ni {0 1}} {
  error "CLUSTER_ECO_SHIFT is $::env(CLUSTER_ECO_SHIFT), not 0 or 1"
}
if {!$::env(CLUSTER_ECO_SHIFT)} {
  report_line "No scan-hop hold buffers at the fast corner alone (CLUSTER_ECO_SHIFT = 0)"
  exit
}
set snapshot [eco_session FF $::env(CLUSTER_TILE_LIB_FF) shift]
set block [ord::get_db_block]

proc shift_figures {label} {
  report_line [format "%s, fast corner alone in shift mode: hold at FF worst %.1f ps, total %.1f ps; setup worst %.1f ps" \
    $label [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]
}
shift_figures "before the scan-hop hold buffers"

# Scan inputs, a buffer of their own each, a second in front past HB4xp67; up to four rounds
# (input_hold_buffers)
proc any_scan_input {pin term} { return 1 }
lassign [input_hold_buffers {SI} 5.0 4 1 any_scan_input] buffers others
shift_figures "after [dict size $buffers] scan-hop hold buffers"
if {[llength $others]} {
  report_line "Shift-mode hold misses left that are not scan inputs or have two buffers: [join $others {, }]"
}
eco_commit $snapshot {} 0
