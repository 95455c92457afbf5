# Layout figures that sign-off does not measure, one level, mode and corner a run.

# A Tcl error anywhere below is a figure that could not be computed (exit 2), never a miss (exit 1)
if {![info exists metrics_running]} {
  set metrics_running 1
  if {[catch {source [info script]} message]} {
    puts "layout_metrics: CANNOT COMPUTE $message"
    exit 2
  }
  exit 0
}

# SETTINGS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting METRICS_LEVEL]
set database [setting METRICS_DB]
set mode [setting METRICS_MODE func]
set corner [setting METRICS_CORNER SS]
set sdc_files [setting METRICS_SDC "constraints/rs_${level}_${mode}.sdc constraints/rs_${level}_scan.sdc"]
set hold_pattern [setting METRICS_HOLD_PATTERN hold*]
set hold_share_max [setting METRICS_HOLD_SHARE_MAX 8]
set slvt_share_max [setting METRICS_SLVT_SHARE_MAX 35]
set utilization_min [setting METRICS_UTILIZATION_MIN]
set utilization_max [setting METRICS_UTILIZATION_MAX]
set skew_max [setting METRICS_SKEW_MAX_PS]
set insertion_max [setting METRICS_INSERTION_MAX_PS]
set clock_wire_layer [setting METRICS_CLOCK_WIRE_LAYER]

set misses 0
set unjudged {}

proc cannot {text} {
  puts "layout_metrics: CANNOT COMPUTE $text"
  exit 2
}

proc judge {name value unit {low ""} {high ""}} {
  set text [format "%s %.2f %s" $name $value $unit]
  if {$low eq "" && $high eq ""} {
    puts "layout_metrics: INFO $text, no limit given"
    lappend ::unjudged $name
    return
  }
  set bounds [string trim "[expr {$low ne "" ? "at least $low" : ""}] [expr {$high ne "" ? "at most $high" : ""}]"]
  if {($low ne "" && $value < $low) || ($high ne "" && $value > $high)} {
    puts "layout_metrics: MISS $text, limit $bounds"
    incr ::misses
  } else {
    puts "layout_metrics: PASS $text, limit $bounds"
  }
}

if {$level ni {tile cluster}} {
  cannot "METRICS_LEVEL is '$level', expected tile or cluster"
}
if {$corner ni {SS FF}} {
  cannot "METRICS_CORNER is '$corner', expected SS or FF"
}
foreach file [list $database {*}$sdc_files] {
  if {![file isfile $file]} {
    cannot "$file not found"
  }
}
foreach limit {hold_share_max slvt_share_max utilization_min utilization_max skew_max insertion_max} {
  set value [set $limit]
  if {$value ne "" && ![string is double -strict $value]} {
    cannot "limit $limit is '$value', not a number"
  }
}
puts "layout_metrics: rs_$level, $database, mode $mode, corner $corner, SDC $sdc_files"

# LIBRARIES OF ONE CORNER
# The level's load.tcl is read with its corner setup and thread count set aside, and only the
# libraries of this run's corner are kept, so that every arrival and slew below is this corner's.
rename define_corners define_corners_unused
proc define_corners {args} {}
rename set_thread_count set_thread_count_kept
proc set_thread_count {args} {}
rename read_liberty read_liberty_kept
set liberty_files {}
proc read_liberty {args} {
  set file [lindex $args end]
  set index [lsearch -exact $args -corner]
  if {$index < 0 || [lindex $args $index+1] eq $::corner} {
    lappend ::liberty_files $file
    read_liberty_kept $file
  }
}

source flow/$level/load.tcl

rename read_liberty {}
rename read_liberty_kept read_liberty
rename set_thread_count {}
rename set_thread_count_kept set_thread_count
rename define_corners {}
rename define_corners_unused define_corners
if {![llength $liberty_files]} {
  cannot "no $corner libraries in flow/$level/load.tcl"
}

# DATABASE AND CONSTRAINTS
# Clock slew limits as the SDC sets them
set clock_slew_limits {}
rename set_max_transition set_max_transition_kept
proc set_max_transition {args} {
  set clock_path [expr {"-clock_path" in $args}]
  set data_path [expr {"-data_path" in $args}]
  set words [lsearch -all -inline -not -regexp $args {^-}]
  set value [lindex $words 0]
  set objects [lrange $words 1 end]
  if {$clock_path || !$data_path} {
    foreach object $objects {
      foreach item $object {
        if {[sta::is_object $item] && [sta::object_type $item] eq "Clock"} {
          lappend ::clock_slew_limits [get_name $item] $value
        } elseif {!$clock_path && $item eq [current_design]} {
          # A limit on the design covers the clock pins as well
          lappend ::clock_slew_limits * $value
        }
      }
    }
  }
  uplevel 1 [list set_max_transition_kept {*}$args]
}

read_db $database
foreach file $sdc_files {
  read_sdc $file
}
source $platform/setRC.tcl
rename set_max_transition {}
rename set_max_transition_kept set_max_transition
set_propagated_clock [all_clocks]
sta::update_generated_clks

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # OpenSTA times the extraction only once it reads it back
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join [setting METRICS_WORK /tmp] layout_metrics_[pid].spef]
  write_spef $spef
  utl::teeStringBegin
  read_spef $spef
  set messages [utl::teeStringEnd]
  file delete $spef
  if {[regexp {WARNING STA-\d+} $messages]} {
    cannot "OpenSTA did not read all of the extraction"
  }
  set parasitics "extracted from the routing"
} else {
  if {$clock_wire_layer ne ""} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "layout_metrics: parasitics $parasitics"

# Figures below are in picoseconds. Reported times are in the libraries' unit, clock edges in seconds.
set time_unit [sta::unit_scale time]
proc ps {value} {
  return [expr {$value * $::time_unit / 1e-12}]
}

proc edge_ps {clock edge} {
  return [expr {[lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]] / 1e-12}]
}

proc names {objects} {
  return [lmap object $objects { get_name $object }]
}

# CELL COUNTS AND AREAS
# Taps and edge cells carry no logic and tiles are counted at their own level.
proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set logic_count 0
set slvt_count 0
set physical_count 0
set macro_area 0.0
set macro_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    incr macro_count
    continue
  }
  if {[$master getType] ne "CORE"} {
    incr physical_count
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> threshold]} {
    cannot "no threshold voltage in the cell name $name of [$inst getName]"
  }
  incr logic_count
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {$threshold eq "SL"} {
    incr slvt_count
  }
  if {[string match $hold_pattern [$inst getName]]} {
    if {![string match BUF* $name] && ![string match HB* $name]} {
      cannot "[$inst getName] matches $hold_pattern but is a $name, not a buffer or delay cell"
    }
    incr hold_count
    set hold_area [expr {$hold_area + [um2 $master]}]
  }
}
if {$logic_count == 0 || $cell_area <= 0} {
  cannot "no standard cells in $database"
}
if {$unplaced > 0} {
  cannot "$unplaced instances are not placed"
}
puts [format "layout_metrics: INFO %d logic cells of %.1f um2, %d taps and edge cells left out, %d tiles of %.1f um2" \
  $logic_count $cell_area $physical_count $macro_count $macro_area]

# HOLD BUFFERS
# Hold repair names its buffers hold*, so a database without hold repair counts none
puts [format "layout_metrics: INFO %d hold buffers (%s) of %.1f um2" $hold_count $hold_pattern $hold_area]
judge "hold buffer share of cell area" [expr {100.0 * $hold_area / $cell_area}] % "" $hold_share_max

# SLVT
puts "layout_metrics: INFO $slvt_count of $logic_count logic cells are SLVT"
judge "SLVT share of instances" [expr {100.0 * $slvt_count / $logic_count}] % "" $slvt_share_max

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  cannot "the core area is zero"
}
if {$macro_count > 0} {
  puts [format "layout_metrics: INFO logic cells alone fill %.2f %% of the core" [expr {100.0 * $cell_area / $core_area}]]
}
judge "utilization, cells and tiles over core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] % \
  $utilization_min $utilization_max

# CLOCK ARRIVALS
# Insertion delay is the arrival of the active edge at each register clock pin, less the edge's own
# time. SS takes the late arrival and FF the early one, as setup and hold see them. Each register is
# counted under the one clock that reaches it, because all_registers also counts a generated clock's
# registers under its master.
set side [expr {$corner eq "SS" ? "max" : "min"}]
if {![llength [all_clocks]]} {
  cannot "the SDC defines no clock"
}
set active_edge {}
foreach edge {rise fall} {
  foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock [all_clocks]] {
    set name [get_full_name $pin]
    if {[dict exists $active_edge $name] && [dict get $active_edge $name] ne $edge} {
      cannot "$name is clocked on both edges"
    }
    dict set active_edge $name $edge
  }
}

# CLOCK GROUPS OF THE TOP
# The top's tree is built and balanced per clock mux: four groups of the top's core-domain flops,
# one of its fabric-domain flops and one for each tile clock pin. Skew is taken within each of the
# top's own groups. A tile's group is its clock pin alone, reported with the tile pins below, since
# the skew behind it is the tile's own figure. The synchronizer flops (rs_sync, found by their
# instance names) and the shift phase counter, which is clocked ahead of the muxes, are kept apart.
proc clock_group {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    cannot "no database pin for [get_full_name $pin]"
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return {"" "tile clock pins"}
  }
  if {[regexp {_sync\.(meta|q)(\$|$)} [$inst getName]]} {
    return {"" "synchronizer flops"}
  }
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        return {"" "flops ahead of the clock muxes"}
      }
      cannot "the clock of [$inst getName] has no driver"
    }
    set source [$driver getInst]
    if {[regexp {u_clock_mux_(\w+)\.u_mux$} [$source getName] -> group]} {
      return [list $group flops]
    }
    set iterm [$source findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      cannot "the clock of [$inst getName] passes [$source getName] ([[$source getMaster] getName])"
    }
  }
  cannot "the clock of [$inst getName] passes more than 100 cells"
}

set arrivals {}
set group_arrivals {}
set outside {}
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || ![dict exists $active_edge $name]} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] != 1} {
    cannot "$name is reached by [llength $clocks] clocks ([names $clocks]) in mode $mode"
  }
  set edge [dict get $active_edge $name]
  set arrival [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $arrival]} {
    cannot "no $side arrival at $name"
  }
  set clock_name [get_name [lindex $clocks 0]]
  set value [expr {[ps $arrival] - [edge_ps [lindex $clocks 0] $edge]}]
  dict lappend arrivals $clock_name $value
  if {$level eq "cluster"} {
    lassign [clock_group $pin] group kind
    if {$group eq ""} {
      dict lappend outside [list $clock_name $kind] $value
    } else {
      dict lappend group_arrivals [list $group $clock_name] [list $value $name]
    }
  }
}
if {[llength $unclocked]} {
  cannot "[llength $unclocked] register clock pins have no clock in mode $mode, first [lindex $unclocked 0]"
}
if {![dict size $arrivals]} {
  cannot "no register has a clock in mode $mode"
}

foreach clock_name [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $clock_name]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "layout_metrics: INFO %s %s %s: %d register clock pins, arrival min %.1f, max %.1f, mean %.1f ps" \
    $mode $corner $clock_name [llength $values] $low $high $mean]
  if {$level eq "tile"} {
    judge "$mode $corner $clock_name skew" [expr {$high - $low}] ps "" $skew_max
  }
  judge "$mode $corner $clock_name insertion delay, max" $high ps "" $insertion_max
}

if {$level eq "cluster"} {
  set groups [lsort -unique [lmap key [dict keys $group_arrivals] { lindex $key 0 }]]
  if {$groups ne {fabric top_0 top_1 top_2 top_3}} {
    cannot "the top's registers hang from the clock muxes of groups '$groups', planned fabric and top_0 to top_3"
  }
  if {[lsearch -index 1 [dict keys $outside] "synchronizer flops"] < 0} {
    cannot "no synchronizer flops (*_sync.meta, *_sync.q) found"
  }
  # The driver of a register's clock pin: the leaf that the earliest and latest register hang from
  proc leaf_of {name} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      cannot "the clock pin $name has no driver"
    }
    return [[$driver getInst] getName]
  }
  set worst ""
  foreach key [lsort -dictionary [dict keys $group_arrivals]] {
    set sorted [lsort -real -index 0 [dict get $group_arrivals $key]]
    set values [lmap pair $sorted { lindex $pair 0 }]
    lassign [lindex $sorted 0] low low_name
    lassign [lindex $sorted end] high high_name
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "layout_metrics: INFO %s %s group %s on %s: %d flops, arrival min %.1f, max %.1f, mean %.1f, skew %.1f ps" \
      $mode $corner {*}$key [llength $values] $low $high $mean [expr {$high - $low}]]
    puts [format "layout_metrics: INFO %s %s group %s on %s: earliest %s under %s, latest %s under %s" \
      $mode $corner {*}$key $low_name [leaf_of $low_name] $high_name [leaf_of $high_name]]
    if {$worst eq "" || $high - $low > [lindex $worst 1]} {
      set worst [list [lindex $key 0] [expr {$high - $low}]]
    }
  }
  judge "$mode $corner skew within a clock group, worst group [lindex $worst 0]" [lindex $worst 1] ps "" $skew_max

  # Neither the plan nor the specification gives a skew for these
  foreach key [lsort [dict keys $outside]] {
    lassign $key clock_name kind
    if {$kind eq "tile clock pins"} continue
    set values [dict get $outside $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "layout_metrics: INFO %s %s %s: %d %s outside the clock groups, arrival min %.1f, max %.1f, spread %.1f ps, no limit in the plan or the specification" \
      $mode $corner $clock_name [llength $values] $kind $low $high [expr {$high - $low}]]
    lappend unjudged "$mode $corner $clock_name $kind, spread"
  }
}

# Tile clock pins are reported at the pin. The tile's own insertion delay is not added here.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} continue
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_${side}_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
      cannot "no single clock arrival at [get_full_name $pin]"
    }
    puts [format "layout_metrics: INFO tile clock pin %s, %s arrival %.1f ps" [get_full_name $pin] [names $clocks] \
      [expr {[ps $arrival] - [edge_ps [lindex $clocks 0] rise]}]]
  }
}

# LIBERTY SLEW LIMITS
# The pin's max_transition, or its library's default_max_transition
set pin_limit {}
set library_limit {}
set kit_limit ""
foreach file $liberty_files {
  set reader [expr {[string match *.gz $file] ? "zcat" : "cat"}]
  if {[catch {exec $reader $file | grep -E {^\s*(cell|pin|bus|time_unit|default_max_transition|max_transition)\s*[(:]}} lines]} {
    cannot "cannot read $file"
  }
  set scale ""
  set default ""
  set cell ""
  set port ""
  foreach line [split $lines \n] {
    if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $line -> unit]} {
      set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    } elseif {[regexp {default_max_transition\s*:\s*([\d.]+)} $line -> value]} {
      set default $value
      if {$scale ne "" && ($kit_limit eq "" || $value * $scale < $kit_limit)} {
        set kit_limit [expr {$value * $scale}]
      }
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set port ""
      if {$default ne "" && $scale ne ""} {
        dict set library_limit $cell [expr {$default * $scale}]
      }
    } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> port]} {
    } elseif {[regexp {^\s*max_transition\s*:\s*([\d.]+)} $line -> value] && $cell ne "" && $port ne ""} {
      if {$scale eq ""} {
        cannot "no time unit ahead of the limits in $file"
      }
      dict set pin_limit $cell/$port [expr {$value * $scale}]
    }
  }
}

# CLOCK TREE SLEWS
# Every pin in a clock network: tree buffers and inverters, clock gates, muxes and register clock pins
set checked 0
set over 0
set worst_slack ""
set worst_text ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set cell [[[$pin instance] cell] name]
  set port [$pin port_name]
  regsub {\[\d+\]$} $port {} bus
  if {[dict exists $pin_limit $cell/$port]} {
    set limit [dict get $pin_limit $cell/$port]
    set source "Liberty pin"
  } elseif {[dict exists $pin_limit $cell/$bus]} {
    set limit [dict get $pin_limit $cell/$bus]
    set source "Liberty pin"
  } elseif {[dict exists $library_limit $cell]} {
    set limit [dict get $library_limit $cell]
    set source "Liberty default"
  } elseif {$kit_limit ne "" && [[[ord::get_db] findMaster $cell] isBlock]} {
    # The tile's abstract carries no limit, so its clock pins get the kit's default, which its
    # first clock buffer inside has as well
    set limit $kit_limit
    set source "kit default at a tile pin"
  } else {
    cannot "no Liberty slew limit for $cell/$port at [get_full_name $pin]"
  }
  foreach clock [get_property $pin clocks] {
    foreach {name value} $clock_slew_limits {
      if {($name eq "*" || $name eq [get_name $clock]) && [ps $value] < $limit} {
        set limit [ps $value]
        set source "SDC"
      }
    }
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    cannot "no slew at [get_full_name $pin]"
  }
  set slew [ps $slew]
  incr checked
  if {$slew > $limit} {
    incr over
    if {$over <= 20} {
      puts [format "layout_metrics: MISS clock slew %.1f ps at %s (%s), limit %.1f ps (%s)" \
        $slew [get_full_name $pin] $cell $limit $source]
    }
  }
  if {$worst_slack eq "" || $limit - $slew < $worst_slack} {
    set worst_slack [expr {$limit - $slew}]
    set worst_text [format "%.1f ps at %s, limit %.1f ps (%s)" $slew [get_full_name $pin] $limit $source]
  }
}
if {$checked == 0} {
  cannot "no clock tree pins found"
}
puts "layout_metrics: INFO $checked clock tree pins, worst slew $worst_text"
if {[llength $clock_slew_limits]} {
  puts "layout_metrics: INFO SDC clock slew limits $clock_slew_limits"
}
if {$over > 0} {
  puts "layout_metrics: MISS $over clock tree pins over their slew limit at $corner in $mode"
  incr misses
} else {
  puts "layout_metrics: PASS every clock tree pin within its slew limit at $corner in $mode"
}

# RESULT
if {[llength $unjudged]} {
  puts "layout_metrics: INFO not judged, no limit given: [join $unjudged {; }]"
}
if {$misses > 0} {
  puts "layout_metrics: FAIL $misses misses, rs_$level $mode $corner"
  exit 1
}
puts "layout_metrics: PASS rs_$level $mode $corner"
exit 0
