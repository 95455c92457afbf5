# ROUTE AT CHECKER OR ROUTER MARKERS
# A marker is met by routing again, among the frozen wires, each net that it names and the signal
# nets near it (NETS TO ROUTE says how near), so that the nets on both sides of it are routed
# together. Two lists are read:
# - CLUSTER_MARKER_FROM = checker: a marker after the ECO that the detailed route did not have,
#   and that its box check keeps (flow/cluster/eco_markers.tcl), on the ECO's database; the checker
#   then runs again (flow/cluster/cluster.mk).
# - CLUSTER_MARKER_FROM = router: the markers that the detailed route left after its last pass
#   (its own report, or that of the route before), on the repair stage's first database
#   (eco_start.odb), before any session reads it. The router's own count after this route says
#   what is left; a round that leaves no fewer markers is not kept (flow/cluster/cluster.mk).
source flow/cluster/load.tcl
source flow/cluster/eco_common.tcl
set_thread_count $::env(CLUSTER_ECO_THREADS)
set build $::env(CLUSTER_BUILD)
set from $::env(CLUSTER_MARKER_FROM)
switch -- $from {
  checker { set database $build/eco.odb; set list_file $build/eco_new_markers.txt }
  router  { set database $build/eco_start.odb; set list_file $::env(CLUSTER_MARKER_REPORT) }
  default { error "CLUSTER_MARKER_FROM is $from, not checker or router" }
}
load_stage $database
set block [ord::get_db_block]
set reports $build/reports
set start [clock seconds]

# MARKERS
# The checker's list has one a line (rule, sources and box, tab apart); the router's report has a
# block a marker: its rule, its sources and its box, each on a line of its own.
proc marker_box {text} {
  if {![regexp {^\(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)$} $text -> x1 y1 x2 y2 layer]} {
    error "Marker box not understood: $text"
  }
  if {[[[ord::get_db] getTech] findLayer $layer] eq "NULL"} {
    error "Marker layer $layer not in the technology: $text"
  }
  return [list {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] $layer]
}
set markers {}
set named [dict create]
set file [open $list_file]
set lines [split [read $file] "\n"]
close $file
set sources ""
foreach line $lines {
  if {[string trim $line] eq ""} continue
  if {$from eq "checker"} {
    lassign [split $line "\t"] rule sources box
    lappend markers [marker_box $box]
  } elseif {[regexp {^\s*violation type:} $line]} {
    set sources ""
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set sources [string trim $sources]
  } elseif {[regexp {^\s*bbox = (.+)$} $line -> box]} {
    lappend markers [marker_box [string trim $box]]
  } else {
    error "Unparsed line in $list_file: $line"
  }
  if {$from eq "checker" || [regexp {^\s*bbox = } $line]} {
    foreach source [split $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} { dict set named $name 1 }
    }
  }
}
if {![llength $markers]} {
  error "No markers in $list_file"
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
report_line "Route at [llength $markers] $from markers: [llength $reroute] nets ([join [lsort $reroute] {, }])"

# ROUTE
source flow/cluster/eco_frozen_route.tcl
write_db $database
if {$from eq "router"} {
  # The router's count, for the round's verdict (flow/cluster/eco_start.sh)
  set file [open $build/eco_start_count.txt w]
  puts $file $violations
  close $file
}
report_line "Run time of the route at the markers: [expr {[clock seconds] - $start}] s"
