# ROUTE AT NEW CHECKER MARKERS
# A marker after the ECO that the detailed route did not have, and that its box check keeps
# (flow/cluster/eco_markers.tcl), is met by routing again, among the frozen wires, each net that
# it names and the signal nets near it (NETS TO ROUTE says how near), so that the nets on both
# sides of it are routed together; the checker then runs again (flow/cluster/cluster.mk).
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
set markers {}
set named [dict create]
set file [open $build/eco_new_markers.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] rule sources box
  if {![regexp {^\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$} $box -> x1 y1 x2 y2 layer]} {
    error "Marker box not understood: $line"
  }
  if {[[ord::get_db] getTech] eq "NULL" || [[[ord::get_db] getTech] findLayer $layer] eq "NULL"} {
    error "Marker layer $layer not in the technology: $line"
  }
  lappend markers [list {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] $layer]
  foreach source [split $sources] {
    if {[regexp {^net:(.+)$} $source -> name]} { dict set named $name 1 }
  }
}
close $file
if {![llength $markers]} {
  error "No markers in $build/eco_new_markers.txt"
}

# NETS TO ROUTE
# The named nets, and the signal nets of the cells within 5 um of a marker with a wire within
# 0.3 um of it on its layer or the next one up or down. Clock nets are routed again only where a
# marker names them, since no timing session follows this route.
set halo [ord::microns_to_dbu 0.3]
set reach [ord::microns_to_dbu 5.0]
proc layers_around {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  set number [$layer getRoutingLevel]
  set names {}
  foreach other [[[ord::get_db] getTech] getLayers] {
    if {[$other getType] eq "ROUTING" && abs([$other getRoutingLevel] - $number) <= 1} {
      lappend names [$other getName]
    }
  }
  return $names
}
set candidates $named
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach marker $markers {
    lassign $marker x1 y1 x2 y2
    if {[$box xMin] > $x2 + $reach || [$box xMax] < $x1 - $reach || [$box yMin] > $y2 + $reach || [$box yMax] < $y1 - $reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set candidates [$net getName] 1 }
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
  if {!$near} {
    set ops [wire_ops $net]
    foreach marker $markers {
      lassign $marker x1 y1 x2 y2 layer
      foreach wire_box [wire_boxes $ops [layers_around $layer]] {
        lassign $wire_box wx1 wy1 wx2 wy2
        if {$wx1 <= $x2 + $halo && $wx2 >= $x1 - $halo && $wy1 <= $y2 + $halo && $wy2 >= $y1 - $halo} {
          set near 1
          break
        }
      }
      if {$near} break
    }
  }
  if {!$near} continue
  if {[llength [$net getGuides]] == 0} {
    error "The net $name at a new marker has no guides"
  }
  odb::dbWire_destroy [$net getWire]
  lappend reroute $name
}
report_line "Route at [llength $markers] new markers: [llength $reroute] nets ([join [lsort $reroute] {, }])"

# ROUTE
source flow/cluster/eco_frozen_route.tcl
write_db $build/eco.odb
report_line "Run time of the route at the markers: [expr {[clock seconds] - $start}] s"
