# DETAILED ROUTE OF THE CLUSTER
# The router stops after CLUSTER_ROUTE_END_ITER passes and keeps what it has, so that the layout
# reaches fill, GDS and sign-off. At the top the last passes gain little: in run C23 the markers
# went 70, 68, 75, 63 and 62 after passes 16 to 20 and stood at 50 to 72 from pass 21 to 26, at
# three to seven minutes a pass, while 64 passes would take hours more. It differs from
# flow/common/detail_route.tcl only in the cap, and is kept apart so that the tile's routed
# stage, which reads that script, keeps its key.
source flow/cluster/load.tcl
set build $::env(CLUSTER_BUILD)
set ::clock_tree_built 1
load_stage $build/global_route.odb
# Ten threads, pinned so that runs repeat, beside a tile run of four
set_thread_count 10
set reports $build/reports

# TILE VIEW
# The global router takes M7 away above a block's M6 obstructions, so the top was placed and
# globally routed on a view of the tile without them, with the same rectangles standing as the
# top's own obstructions (flow/cluster/route_view.py). The detailed router sees a block's
# obstructions layer by layer, so from here on the tile master carries its abstract's M6
# obstructions again and the top's copies go: the routed top then holds exactly the abstract that
# it hands off.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set master [[ord::get_db] findMaster rs_tile]
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m6} {
    error "The tile master already has M6 obstructions"
  }
}
set file [open $::env(CLUSTER_TILE_M6_OBS)]
set m6_rects 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
    error "Unparsed line in $::env(CLUSTER_TILE_M6_OBS): $line"
  }
  odb::dbBox_create $master $m6 {*}[lmap value $line { ord::microns_to_dbu $value }]
  incr m6_rects
}
close $file
set top_rects 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    odb::dbObstruction_destroy $obstruction
    incr top_rects
  }
}
if {$top_rects != 8 * $m6_rects} {
  error "Removed $top_rects top M6 obstructions, expected [expr {8 * $m6_rects}]"
}
puts "Tile master M6 obstructions: $m6_rects; top copies removed: $top_rects"

utl::teeStringBegin
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(CLUSTER_ROUTE_END_ITER) -verbose 1
set messages [utl::teeStringEnd]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
if {$violations eq ""} {
  error "No violation count in the router's log"
}
regexp {Total wire length = ([\d.]+) um} [lindex [regexp -all -inline {Total wire length = [\d.]+ um} $messages] end] -> wire_length
check_antennas -report_file $reports/antennas.rpt

set summary [open $reports/detail_route.txt w]
puts $summary "Router violations: $violations after $::env(CLUSTER_ROUTE_END_ITER) passes at most"
puts $summary "Wire length: $wire_length um"
close $summary
puts [exec cat $reports/detail_route.txt]
write_db $build/detail_route.odb
