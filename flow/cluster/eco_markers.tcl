set_thread_count $::env(CLUSTER_ECO_THREADS)
set build $::env(CLUSTER_BUILD)
set reports $build/reports
set when $::env(CLUSTER_ECO_MARKERS)
if {$when ni {before after}} {
  error "CLUSTER_ECO_MARKERS is $when, not before or after"
}

# CHECKER
# The router's checker over the whole die, on the routed database before the ECO and on the ECO's
# after it. Each run has a session of its own, since the checker holds about 16 GB.
read_db [expr {$when eq "before" ? "$build/detail_route.odb" : "$build/eco.odb"}]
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
  set new {}
  foreach marker $markers {
    if {$marker ni $before} { lappend new $marker }
  }
  set gone 0
  foreach marker $before {
    if {$marker ni $markers} { incr gone }
  }
  set summary [open $reports/eco.txt a]
  puts $summary "Checker markers over the die: [llength $before] before, [llength $markers] after ([llength $new] new, $gone gone)"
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
  } elseif {[llength $new] || [llength $markers] > [llength $before]} {
    file rename -force $build/eco.odb $build/eco_failed.odb
    error "The ECO left [llength $new] new markers, [llength $markers] against [llength $before]"
  }
}
