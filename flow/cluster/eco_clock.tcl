# CLOCK SLEW AT THE TYPICAL CORNER ALONE
# Sign-off limits the clock slew at every register to 60 ps at TT. On C35's final layout 58 clock
# pins were over, on 14 nets: three leaves of top_3 whose registers the tree builder clustered over
# 68 to 139 um (146.5 ps at u_dispatch_router.error_no_credit[5], 113 um from its leaf buffer), the
# shift phase counter's buffer between its flops and the phase gates 60 to 118 um away (94.0 ps),
# and result-bus leaves whose BUFx12f stands at one end of its 50 um row of registers (60 to 69 ps).
# Here, in a session with the typical corner alone, as sign-off times the limit, each register
# over 55 ps that lies more than 40 um from its leaf's driver is moved to the nearest other leaf
# behind the same clock gate or mux (within 20 um of one of that leaf's registers, whose clock
# arrives within 15 ps of its own or nearer the mean of the registers behind that gate or mux: the
# far register's own arrival carries its long wire, 450 ps at TT for error_no_credit[5] where the
# registers around it come at 401 to 412 ps). Before that, a leaf's driver more than 10 um from the
# middle of its loads moves there, and far registers with no leaf to go to get a buffer of their
# own; the driver of every other leaf still over takes the next stronger buffer, or the SLVT one of
# its size, once a round; up to three rounds. The nets that change are routed again
# among the frozen wires by eco_route.tcl.
set build $::env(CLUSTER_BUILD)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/cluster/eco_common.tcl
if {$::env(CLUSTER_ECO_CLOCK) ni {0 1}} {
  error "CLUSTER_ECO_CLOCK is $::env(CLUSTER_ECO_CLOCK), not 0 or 1"
}
if {!$::env(CLUSTER_ECO_CLOCK)} {
  report_line "No clock slew repair at the typical corner alone (CLUSTER_ECO_CLOCK = 0)"
  exit
}
set snapshot [eco_session TT $::env(CLUSTER_TILE_LIB_TT) func]
set block [ord::get_db_block]

set limit 55.0
set far [ord::microns_to_dbu 40.0]
set near [ord::microns_to_dbu 20.0]

# The first cell above a clock net that is not a buffer: its clock gate, or its clock mux
proc gate_above {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} { return "" }
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}
# Mean clock arrival of the registers behind each clock gate or mux
proc gate_means {} {
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    dict lappend sums [gate_above $net] $arrival
  }
  set means [dict create]
  dict for {gate values} $sums {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
# Register clock pins over the limit, by net
proc over_limit {} {
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $::limit} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend over [[$iterm getNet] getName] $iterm
  }
  return $over
}
proc clock_figures {label} {
  set worst 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    if {$slew > 60.0} { incr count }
    set worst [expr {max($worst, $slew)}]
  }
  report_line [format "%s, typical corner alone: %d register clock pins over 60 ps, the worst %.1f ps" $label $count $worst]
  return $count
}
clock_figures "before the clock slew repair"

set moved 0
set resized [dict create]
set relocated [dict create]
set split [dict create]
set left [dict create]
# A net whose driver moved or that was split is timed on its old wire until it is routed, and is
# left alone in later rounds.
set handled [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set over [over_limit]
  foreach name [dict keys $handled] { dict unset over $name }
  if {![dict size $over]} break
  set means [gate_means]
  set changes 0
  dict for {name iterms} $over {
    set net [$block findNet $name]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      dict set left $name "no driver"
      continue
    }
    set driver [$output getInst]
    if {[$driver isDoNotTouch] || ![string match BUF* [[$driver getMaster] getName]]} {
      dict set left $name [[$driver getMaster] getName]
      continue
    }
    # A driver more than 10 um from the middle of its loads moves there (a result-bus leaf's
    # BUFx12f stood 27 to 50 um west of its row of registers on C35)
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set x 0
    set y 0
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lassign [$driver getLocation] driver_x driver_y
    if {![dict exists $relocated [$driver getName]] && abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 10.0]} {
      $driver setLocation $x $y
      dict set relocated [$driver getName] [format "%.1f um" [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
      dict set handled $name 1
      incr changes
      continue
    }
    # Registers far from their leaf's driver go to a nearby leaf of the same gate
    set gate [gate_above $net]
    set far_left {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[distance $inst $driver] <= $::far} continue
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      set best ""
      set best_distance $::near
      foreach other_iterm [all_registers -clock_pins] {
        set other_inst [sta::sta_to_db_inst [get_cells -of_objects $other_iterm]]
        if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
        set d [distance $inst $other_inst]
        if {$d > $best_distance} continue
        set other_net [[$other_inst findITerm [get_property $other_iterm lib_pin_name]] getNet]
        if {$other_net eq "NULL" || $other_net eq $net || [$other_net getSigType] ne "CLOCK"} continue
        set other_driver [$other_net getFirstOutput]
        if {$other_driver eq "NULL" || ![string match BUF* [[[$other_driver getInst] getMaster] getName]]} continue
        if {[gate_above $other_net] ne $gate} continue
        set other_arrival [get_property $other_iterm arrival_max_rise]
        if {abs($other_arrival - $arrival) > 15.0
            && abs($other_arrival - [dict get $means $gate]) >= abs($arrival - [dict get $means $gate])} continue
        set best $other_net
        set best_distance $d
      }
      if {$best eq ""} {
        lappend far_left $iterm
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      incr changes
      report_line "Moved [$inst getName] from $name to [$best getName]"
    }
    # Far registers with no leaf to move to get a buffer of the driver's kind beside them (the
    # phase counter's two flops, 60 um from the buffer that also drives the four phase gates)
    if {[llength $far_left]} {
      set x 0
      set y 0
      foreach iterm $far_left {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] \
        -load_pins [lmap iterm $far_left {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -buffer_name clock_split_ -net_name clock_split_net_ \
        -location [list [ord::dbu_to_microns [expr {$x / [llength $far_left]}]] [ord::dbu_to_microns [expr {$y / [llength $far_left]}]]]
      dict set split $name [llength $far_left]
      dict set handled $name 1
      incr changes
      continue
    }
    # The driver of a leaf still over takes a stronger buffer, or SLVT
    set other [stronger_master [$driver getMaster]]
    if {$other eq "NULL"} {
      set other [faster_master [$driver getMaster]]
    }
    if {$other eq "NULL"} {
      dict set left $name [[$driver getMaster] getName]
      continue
    }
    $driver swapMaster $other
    dict set resized [$driver getName] [$other getName]
    incr changes
  }
  if {!$changes} break
}
dict for {name distance} $relocated {
  report_line "Leaf driver $name moved $distance to the middle of its loads"
}
dict for {name count} $split {
  report_line "Leaf $name split: a buffer beside $count far registers"
}
clock_figures "after moving $moved registers, [dict size $relocated] leaf drivers and splitting [dict size $split] leaves, and resizing [dict size $resized] leaf drivers (moved and split leaves timed on their old wires)"
foreach {name iterms} [over_limit] {
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    report_line [format "Over 55 ps after the repair: %s %.1f ps on %s" [get_full_name $pin] [get_property $pin slew_max] $name]
  }
}
dict for {name master} $resized {
  report_line "Leaf driver $name now $master"
}
if {[dict size $left]} {
  report_line "Clock nets over the limit left: [join [lmap {name why} $left {string cat $name " (" $why ")"}] {, }]"
}
eco_commit $snapshot {} 0
