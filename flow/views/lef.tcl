set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

# ABSTRACT
# Every layer that the cluster uses is blocked whole, since it leaves no layer over it free for
# chip routing
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rs_cluster/rs_cluster.lef

# SUPPLY PINS
# The abstract writer gives the supplies only as small M8 shapes at the outline. The chip connects
# to the block at its M9 straps under the bumps, so those straps become the VDD and VSS pins, and
# M9 stays obstructed only between them.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
      dict lappend straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  if {![llength [dict get $straps $net]]} {
    error "No M9 strap of $net in $::env(VIEWS_DB)"
  }
}
set path $::env(VIEWS_DIR)/rs_cluster/rs_cluster.lef
set file [open $path]
set text [read $file]
close $file
foreach net {VDD VSS} {
  set start [string first "  PIN $net\n" $text]
  set end [string first "  END $net\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "No $net pin in $path"
  }
  set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  set pin "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;\n"
  foreach rect [lsort -integer -index 0 [dict get $straps $net]] {
    append pin "        RECT [join [lmap value $rect {um $value}] { }] ;\n"
  }
  append pin "    END\n"
  set text [string replace $text $start [expr {$end - 1}] $pin]
}
set die [$block getDieArea]
set all [lsort -integer -index 0 [concat [dict get $straps VDD] [dict get $straps VSS]]]
set obstruction "    LAYER M9 ;\n"
set x [$die xMin]
foreach rect $all {
  lassign $rect x1 y1 x2 y2
  if {$x1 > $x} { append obstruction "     RECT [um $x] [um [$die yMin]] [um $x1] [um [$die yMax]] ;\n" }
  set x [expr {max($x, $x2)}]
}
if {$x < [$die xMax]} { append obstruction "     RECT [um $x] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;\n" }
set obs [string first "\n  OBS\n" $text]
if {$obs < 0 || ![regsub {\n    LAYER M9 ;\n\s+RECT [^\n]*;\n} [string range $text $obs end] "\n$obstruction" tail]} {
  error "No whole M9 obstruction in $path"
}
set text "[string range $text 0 [expr {$obs - 1}]]$tail"
set file [open $path w]
puts -nonewline $file $text
close $file
puts "Supply pins on M9: [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps"
