# The repair stage's threshold swaps, made on the routed database. A cell of another threshold
# has the same outline and pins, so every wire stays; the stage fails if any net loses its wire.
set build $::env(TILE_BUILD)
read_db $build/detail_route.odb
set block [ord::get_db_block]
proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed [routed_nets $block]
set swaps 0
set file [open $build/eco_swaps.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "Unparsed swap: $line"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "$name: $master_name is not the outline of [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
  incr swaps
}
close $file
if {[routed_nets $block] != $routed} {
  error "Swaps left [routed_nets $block] of $routed nets routed"
}
puts "eco_apply: $swaps threshold swaps, $routed nets routed before and after"
write_db $build/eco.odb
