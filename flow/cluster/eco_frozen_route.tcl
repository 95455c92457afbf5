# FROZEN NETS
# A net that keeps its wire becomes a special net of ground type for the time of the route, its
# wire a set of special shapes. The router moves no special net, and it blocks the shapes of a
# supply net outright, where those of a signal net only cost: three test nets routed over frozen
# signal wires left 23 shorts and spacing markers. Frozen as fixed plain nets, as in the tile's
# scan-enable stage, the first pass over the top held 17.5 GB after a tenth of the die and four
# minutes on two threads, and was stopped; as special nets the whole pass took 8 GB and four
# minutes for the same nets.
proc freeze {net ops} {
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set x ""
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        set layer [lindex $op 1]
        set half [expr {[$layer getWidth] / 2}]
        set x ""
      }
      point - point_ext {
        lassign [lrange $op 1 2] next_x next_y
        set next_extension [expr {[lindex $op 0] eq "point_ext" ? [lindex $op 3] : $half}]
        if {$x ne "" && ($x != $next_x || $y != $next_y)} {
          if {$y == $next_y} {
            lassign [expr {$x < $next_x ? [list $x $extension $next_x $next_extension]
                                        : [list $next_x $next_extension $x $extension]}] low low_extension high high_extension
            odb::dbSBox_create $swire $layer [expr {$low - $low_extension}] [expr {$y - $half}] \
              [expr {$high + $high_extension}] [expr {$y + $half}] STRIPE 1
          } else {
            lassign [expr {$y < $next_y ? [list $y $extension $next_y $next_extension]
                                        : [list $next_y $next_extension $y $extension]}] low low_extension high high_extension
            odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$low - $low_extension}] \
              [expr {$x + $half}] [expr {$high + $high_extension}] STRIPE 2
          }
        }
        set x $next_x
        set y $next_y
        set extension $next_extension
      }
      tech_via {
        set via [lindex $op 1]
        odb::dbSBox_create $swire $via $x $y STRIPE
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set half [expr {[$layer getWidth] / 2}]
        set extension $half
      }
      rect {
        # The router reads a special shape as a centre line and a width, so a patch of odd width
        # is widened by one unit to keep its line on the grid.
        lassign [lrange $op 1 4] x1 y1 x2 y2
        if {($x2 - $x1) >= ($y2 - $y1)} {
          if {($y2 - $y1) % 2} { incr y2 }
          set direction 1
        } else {
          if {($x2 - $x1) % 2} { incr x2 }
          set direction 2
        }
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] \
          STRIPE $direction
      }
    }
  }
  $net setSigType GROUND
}
set frozen [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set ops [wire_ops $net]
  dict set frozen [$net getName] [list [$net getSigType] $ops [guide_records $net]]
  freeze $net $ops
  $net clearGuides
}

# DETAILED ROUTE
# The router reads the repair stage's pin access. Its first two passes go over the whole die and
# later ones only where markers stand. On three test nets it took six passes, the last a
# stubborn-tile pass at 11.5 GB (327, 56, 15, 8, 8, 0 markers); with the frozen nets as signal
# nets such a pass took 19.6 GB. The route therefore stops after CLUSTER_ECO_ROUTE_END_ITER.
utl::teeStringBegin
detailed_route -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 1 -no_pin_access \
  -droute_end_iter $::env(CLUSTER_ECO_ROUTE_END_ITER) -verbose 1
set messages [utl::teeStringEnd]

# THAW
dict for {name record} $frozen {
  lassign $record type ops guides
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "The router wrote a wire on the frozen net $name"
  }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  $net setSigType $type
  write_wire $net $ops ROUTED
  restore_guides $net $guides
}

set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
if {$violations eq ""} {
  error "No violation count in the router's log"
}

# ROUTE CHECKS
# A net left without a wire stops the stage. Markers left after the route stay, as the
# detailed route's do (flow/cluster/detail_route.tcl), listed here and in the router's report, for
# sign-off's routing and lvs checks to judge: on C35's database a route of the one net that kept an
# M3 sliver short at tile 5's pin row among the frozen wires found another sliver short 0.3 um away
# (3, 2, 2, 1, 1, 1, 1 markers). A second route in the same session for the nets of the markers
# left is not possible: the router wrote a wire on a net that the second route had frozen (one that
# the first route had routed), as if from the first call's state.
set unrouted [lmap name $reroute {expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]}}]
report_line "Router markers after the route of [llength $reroute] nets: $violations; [llength $unrouted] nets without a wire"
if {[llength $unrouted]} {
  write_db $build/eco_failed.odb
  error "The route left [llength $unrouted] nets without a wire"
}
if {$violations > 0} {
  set file [open $reports/eco_route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(violation type:.*|srcs:.*|bbox = .*)$} $line -> text]} {
      report_line "Left by the route: $text"
    }
  }
  close $file
}
