# ROUTE AT NEW CHECKER MARKERS
# The router's own count after a route among the frozen wires (eco_frozen_route.tcl) can read zero
# where the checker over the whole die then finds new markers: on run C44 the route of the tree
# session's 85 nets and that of the hold session's 127 nets each read 0, and the checker found 16
# new markers at three places, end-of-line and spacing markers on M2 and M3 of two nets that the
# tree session had routed again, and a corner spacing on M3 between a net of the hold session and a
# frozen net. Here each net that a new marker names, and each net with a wire within 0.5 um of a
# new marker, loses its wire and is routed again among the frozen wires, so that the nets on both
# sides of a marker are routed together; the checker then runs again (flow/cluster/cluster.mk).
source flow/cluster/load.tcl
source flow/cluster/eco_common.tcl
set_thread_count $::env(CLUSTER_ECO_THREADS)
set build $::env(CLUSTER_BUILD)
load_stage $build/eco.odb
set block [ord::get_db_block]
set reports $build/reports
set start [clock seconds]

# MARKERS
# One a line, as flow/cluster/eco_markers.tcl writes them: rule, sources and box
set boxes {}
set named [dict create]
set file [open $build/eco_new_markers.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] rule sources box
  if {![regexp {^\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$} $box -> x1 y1 x2 y2 layer]} {
    error "Marker box not understood: $line"
  }
  lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
  foreach source [split $sources] {
    if {[regexp {^net:(.+)$} $source -> name]} { dict set named $name 1 }
  }
}
close $file
if {![llength $boxes]} {
  error "No markers in $build/eco_new_markers.txt"
}

# NETS TO ROUTE
# The named nets, and the nets of every cell within 5 um of a marker whose wire comes within 0.5 um
# of it
set halo [ord::microns_to_dbu 0.5]
set reach [ord::microns_to_dbu 5.0]
set candidates $named
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach marker $boxes {
    lassign $marker x1 y1 x2 y2
    if {[$box xMin] > $x2 + $reach || [$box xMax] < $x1 - $reach || [$box yMin] > $y2 + $reach || [$box yMax] < $y1 - $reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set candidates [$net getName] 1 }
    }
    break
  }
}
set reroute {}
foreach name [dict keys $candidates] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "A marker names the net $name, which is not in the database"
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set near [dict exists $named $name]
  foreach wire_box [wire_boxes [wire_ops $net] {M1 M2 M3 M4 M5 M6 M7}] {
    lassign $wire_box wx1 wy1 wx2 wy2
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2
      if {$wx1 <= $x2 + $halo && $wx2 >= $x1 - $halo && $wy1 <= $y2 + $halo && $wy2 >= $y1 - $halo} {
        set near 1
        break
      }
    }
    if {$near} break
  }
  if {!$near} continue
  if {[llength [$net getGuides]] == 0} {
    error "The net $name at a new marker has no guides"
  }
  odb::dbWire_destroy [$net getWire]
  lappend reroute $name
}
report_line "Route at [llength $boxes] new markers: [llength $reroute] nets ([join [lsort $reroute] {, }])"

# ROUTE
source flow/cluster/eco_frozen_route.tcl
write_db $build/eco.odb
report_line "Run time of the route at the markers: [expr {[clock seconds] - $start}] s"
