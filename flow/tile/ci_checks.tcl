source flow/tile/load.tcl
set mode $::env(TILE_MODE)
set findings {}

# CONSTRAINTS THAT MATCH NOTHING
# Every timer warning while the SDC is read counts, a name that matches nothing among them.
utl::teeStringBegin
load_stage $::env(TILE_BUILD)/stitch.odb $mode
set messages [utl::teeStringEnd]
foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages] {
  lappend findings "constraint: $line"
}

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock \
  -loops -generated_clocks
set messages [utl::teeStringEnd]
foreach line [regexp -all -inline -line {^Warning: .*$} $messages] {
  lappend findings "timing: $line"
}

# MACROS
# The tile holds no macros. Any block instance must be placed and fixed inside the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro: [$inst getName] is not fixed ([$inst getPlacementStatus])"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro: [$inst getName] lies outside the core"
  }
}

# SUPPLIES
# Every supply pin of every instance on its net, both nets with block pins, and each net's grid
# whole. Cells are not yet on their rows, so the grid is checked without them.
foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend findings "supply: no net $net_name"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend findings "supply: $net_name has no block pin"
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend findings "supply: $net_name grid: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [dict get {POWER VDD GROUND VSS} $type]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend findings "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

# RESULT
file mkdir $::env(TILE_BUILD)/reports
set report [open $::env(TILE_BUILD)/reports/ci_checks_$mode.rpt w]
puts $report "Mode: $mode"
puts $report "Macros: $macros"
foreach finding $findings { puts $report $finding }
puts $report "Findings: [llength $findings]"
close $report
if {[llength $findings] > 0} {
  puts [join $findings \n]
  error "[llength $findings] findings in the tile's setup checks in $mode mode"
}
