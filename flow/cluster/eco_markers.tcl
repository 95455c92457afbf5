set_thread_count $::env(CLUSTER_ECO_THREADS)
set build $::env(CLUSTER_BUILD)
set reports $build/reports
set when $::env(CLUSTER_ECO_MARKERS)
if {$when ni {before after}} {
  error "CLUSTER_ECO_MARKERS is $when, not before or after"
}

# CHECKER
# The router's checker over the whole die, on the routed database before the ECO (after the route
# at the detailed route's last markers, flow/cluster/eco_start.sh) and on the ECO's after it. Each run has a session of its own, since the checker holds about 16 GB.
read_db [expr {$when eq "before" ? "$build/eco_start.odb" : "$build/eco.odb"}]
drt::check_drc -output_file $reports/eco_drc_$when.rpt

# MARKERS
# A marker is its rule, its sources and its box, as the checker writes them.
proc read_markers {file_name} {
  set file [open $file_name]
  set lines [split [read $file] "\n"]
  close $file
  set markers {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      set sources [string trim $sources]
    } elseif {[regexp {^bbox = (.+)$} $line -> box]} {
      lappend markers [list $type $sources $box]
    } else {
      error "Unparsed line in $file_name: $line"
    }
  }
  return $markers
}
set markers [read_markers $reports/eco_drc_$when.rpt]
puts "Markers $when the ECO: [llength $markers]"

# COMPARISON
# A marker that the routed database did not have is new, and so is any growth of the count.
if {$when eq "after"} {
  set before [read_markers $reports/eco_drc_before.rpt]
  set changed {}
  foreach marker $markers {
    if {$marker ni $before} { lappend changed $marker }
  }
  set gone 0
  foreach marker $before {
    if {$marker ni $markers} { incr gone }
  }
  # FALSE MARKERS AT THE CHECKER'S TILE EDGES
  # The checker works the die in tiles and reports markers where a tile's edge cuts a shape that is
  # whole: 778 of the 790 markers on the detailed route lie within 60 nm of an edge of its 3.99 um
  # tiles (seven gcells). In a box check of 2 um around each, the ones tried did not show, and a
  # short at a tile's pin strip did. So each marker that the routed database did not
  # have is checked again in a 2 um box around it, and is new only if the box check finds a marker
  # of the same rule on the same layer over it.
  set new {}
  set false 0
  set index 0
  foreach marker $changed {
    lassign $marker type sources box
    if {![regexp {^\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$} $box -> x1 y1 x2 y2 layer]} {
      error "Marker box not understood: $box"
    }
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set box_file $reports/eco_drc_box_$index.rpt
    drt::check_drc -box [lmap value [list [expr {$x - 1.0}] [expr {$y - 1.0}] [expr {$x + 1.0}] [expr {$y + 1.0}]] {ord::microns_to_dbu $value}] \
      -output_file $box_file
    set again 0
    foreach other [read_markers $box_file] {
      lassign $other other_type other_sources other_box
      if {$other_type ne $type || ![regexp {^\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$} $other_box -> ox1 oy1 ox2 oy2 other_layer]} continue
      if {$other_layer eq $layer && $ox1 <= $x2 && $ox2 >= $x1 && $oy1 <= $y2 && $oy2 >= $y1} {
        set again 1
        break
      }
    }
    if {$again} {
      lappend new $marker
    } else {
      incr false
    }
    incr index
  }
  set summary [open $reports/eco.txt a]
  puts $summary "Checker markers over the die: [llength $before] before, [llength $markers] after ([llength $changed] not on the routed database, $gone gone); checked again in a box around each, $false showed no marker there and [llength $new] are new"
  foreach marker $new {
    puts $summary "New marker: [join $marker {; }]"
  }
  close $summary
  # The new markers, for the route at them (flow/cluster/eco_marker_route.tcl) while checks are
  # left (CLUSTER_ECO_MARKER_ROUND of CLUSTER_ECO_MARKER_ROUNDS); at the last check they stop the
  # stage.
  set file [open $build/eco_new_markers.txt w]
  foreach marker $new {
    puts $file [join $marker "\t"]
  }
  close $file
  set round $::env(CLUSTER_ECO_MARKER_ROUND)
  set rounds $::env(CLUSTER_ECO_MARKER_ROUNDS)
  if {![string is integer -strict $round] || ![string is integer -strict $rounds] || $round < 1 || $round > $rounds} {
    error "CLUSTER_ECO_MARKER_ROUND is $round and CLUSTER_ECO_MARKER_ROUNDS $rounds"
  }
  if {[llength $new] && $round < $rounds} {
    set summary [open $reports/eco.txt a]
    puts $summary "Check $round of $rounds: a route at the new markers follows"
    close $summary
  } elseif {[llength $new] || [llength $markers] - $false > [llength $before]} {
    file rename -force $build/eco.odb $build/eco_failed.odb
    error "The ECO left [llength $new] new markers, [llength $markers] against [llength $before]"
  }
}
